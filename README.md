# Mastic-HN

Mastic-HN is the coherence-directory home node of one quadrant of a 64-core
server processor, in the ASAP7 kit at 800 MHz. It keeps a sparse directory of
the lines homed in the quadrant, grants ownership without moving data, and
orders its grants against owner forwards and writebacks. Eight
address-interleaved `hn_slice` partitions, each with a 512-set, 8-way directory
in eight 256x128 SRAMs and a 32-entry pending table, sit under the top level
`mastic_hn`, which holds the mesh adapter, address steering, the egress
arbiters, the register port and the memory BIST controller.

![hn_slice after placement](doc/images/hn_slice_place.png)

The slice after placement: the eight directory macros stand as four facing
pairs along the south edge, the logic band and the two payload macros lie
above them, and every pin is on the north edge.

## Status

The design is not signed off. The trial netlist is complete: both levels are
synthesized at full size and placed on the designed floorplan, with scan flops,
clock gates and the power grid in, and the bench passes with both figures.
Clock trees, routing, GDS and the whole sign-off run are the next work, and no
target that needs a routed layout has a figure yet.

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`) |
| protocol models | both pass (`make model`, outside CI) |
| RTL of both levels, testbench and reference model | complete; eleven runs pass |
| constraints by mode | func, shift and mbist at both levels; early sign-off passes (PARTIAL) |
| synthesis and placement | both levels, within the placement timing target |
| mutants | both levels meet the bars (top 27 of 30 and 15 of 20, slice 27 of 30 and 14 of 20) |
| project's own checks | scan shift through all chains, four-state reset, SLVT share and peak load pass on the placed netlists |
| coverage | 99.0% of lines and 97.4% of branches at the top, outside CI (RTL not yet frozen) |
| gate-level simulation, clock tree, routing, GDS, IR drop, DRC, LVS | not run |

Figures below come from the CI run at commit c4036f3 recorded in
`runs/trial_netlist.rst`, unless a row says otherwise.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | slack >= 0 | func at placement, ideal clocks: slice +94 ps, top +206 ps; shift and mbist not yet timed | CI run, `runs/hn_slice_place_4.rst`, `runs/mastic_hn_place_2.rst` |
| hold at SS and FF | slack >= 0 | not measured (no clock tree) | |
| static IR drop at 1.25 times peak load | 3% per rail (slice 0.6%, top 1.8% of the 2.4% at peak) | not measured | |
| SLVT share of cells | at most 35% | slice 7.2% placed, whole block 6.4% placed (the project's SLVT check) | CI run |
| mesh port budgets | 500 ps in and out | held by the constraints; early sign-off sdc check passes at both levels | CI run |
| register port budgets | 5 ns in and out | as above | CI run |
| grant latency, upgrade with no other sharer | at most 13 cycles | 12 cycles on every slice | bench, test=latency |
| sustained request rate | 1000 per 1000 cycles | 1000 | bench, test=workload |
| memory BIST on the final netlist | passes | passes on RTL (test=mbist); no final netlist yet | |
| peak load for IR | larger of the upgrade storm and BIST | BIST on all slices, 258.6 mW into the macros over 1,000 cycles (storm 4.6 mW) | CI run, peak-load check |
| slice cells | ceiling 50,000 (estimate 25,000) | 27,837 synthesized, 33,283 placed with taps and buffers | `runs/synthesis.rst` |
| top cells of its own | ceiling 28,000 (estimate 14,000) | 24,002 synthesized | `runs/synthesis.rst` |

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs these steps and ends with a line that counts passed and failed steps:

| step | what it checks |
|---|---|
| lock | the limits in `signoff/` equal the locked copies |
| bench-mastic_hn, bench-hn_slice | `signoff run --only lock,design,bench` at both levels |
| synth-hn_slice, synth-mastic_hn | synthesis of both levels |
| place-hn_slice | floorplan, grid, scan swap and stitching, placement of the slice; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| equiv-hn_slice | the placed slice netlist against the RTL |
| early-hn_slice, early-mastic_hn | `signoff run --early` on the placed slice and the synthesized top |
| floorplan-hn_slice, floorplan-check-fails | the floorplan and scan check on the placed slice, and the same check refusing two damaged layouts |

Other targets: `make place-mastic_hn`, `make model` (protocol models, outside
CI), `make signoff` (every level to sign-off, outside CI).

The project needs the `signoff` command installed on the machine, which is the
project's sign-off, together with OpenROAD, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each runs are
listed in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | simulation models of the macros and the clock-gate cell; `models/murphi/` the protocol models |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/cases/` | directed cases read by the races run |
| `constraints/` | SDC by level and mode (func, shift, mbist) |
| `flow/` | floorplan, grid, scan and placement scripts by stage |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table and a record of each run that decided something |
