# Mastic-HN

Mastic-HN is the coherence-directory home node of one quadrant of a 64-core
server processor, in the ASAP7 kit at 800 MHz. It keeps a sparse directory of
the lines homed in the quadrant, grants ownership without moving data, and
orders its grants against owner forwards and writebacks. Eight
address-interleaved `hn_slice` partitions, each with a 512-set, 8-way directory
in eight 256x128 SRAMs and a 32-entry pending table, sit under the top level
`mastic_hn`, which holds the mesh adapter, address steering, the egress
arbiters, the register port and the memory BIST controller.

![mastic_hn routed](doc/images/mastic_hn_route.png)

The routed block: the spine along the north edge, row 1 of four slices under
it and the west leg of four, with the memory controller's notch at the
south-east. The routed slice is in `doc/images/hn_slice_route.png`, and the
IR maps at 1.25 times the peak load in `doc/images/*_ir_*.png`.

## Status

The slice is signed off (SIGNOFF PASS). The top is not: its whole run failed
on IR alone, an item that the sign-off command cannot judge at a hierarchical
top. `make signoff` ran from
a clean checkout of commit 5a9ff25 (`runs/mastic_hn_signoff_3.rst`): it
rebuilt both levels to GDS, `hn_slice` ended in SIGNOFF PASS, and `mastic_hn`
passed 28 checks and failed IR alone. Every project check passed in the same
run: scan shift, four-state reset, SLVT share, peak load, flat timing, the IR
check at 1.25 times the peak load at each level and flat, and the outline.

The top's IR item stands in `signoff/pending` as a `tool:` row. The command's
IR solution loads each slice copy's whole current (54 mA) at one node of one
of its M6 pins, and its eight worst points (2.67% against 1.8%) are those
nodes. Every other instance of the top is within 1.72% in the same solution.
The project's IR check, which loads each of the slice's 1,073 crossings with
the top's M7 straps with its own current, stands in for it and passes: top
1.60% against 2.25% and flat 1.93% against 3%, at 1.25 times the peak.

The RTL is frozen at commit 9fa8ef4 (`runs/rtl_freeze.rst`); a later RTL
change needs a reason from a report, a review or a failing test.

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`) |
| protocol models | both pass (`make model`, outside CI) |
| RTL of both levels, testbench and reference model | frozen at 9fa8ef4; eleven runs pass on RTL and on both final netlists |
| outline | set from the synthesized content at 52%: L of 823.99 x 430.38 um with a 405.97 x 262.17 um notch, 248,193 um² (specification, Area and floorplan); `check-outline` holds both layouts to it in CI |
| hn_slice | SIGNOFF PASS, reproduced from a clean checkout (`runs/hn_slice_signoff_2.rst`, `runs/mastic_hn_signoff_3.rst`) |
| mastic_hn | 28 checks pass; IR open as a `tool:` row, the project's IR check standing in (`runs/mastic_hn_signoff_3.rst`) |
| flat timing across the levels | passes in func, shift and mbist at SS and FF (`make signoff` run; `runs/flat_timing_1.rst`) |
| IR at 1.25 times the peak load, each level and flat | passes: slice 0.44%, top 1.60%, flat 1.93% (`make check-ir`; maps in `doc/images`) |
| project's own checks | scan shift through all 19 chains, four-state reset, SLVT share and peak load pass on the final netlists |
| hand-off | `make handoff`: block GDS, netlist, SPEF and SDC, the slice's LEF, Liberty views (SS, TT, FF), GDS, netlist and SPEF, with checksums |

Figures below come from the `make signoff` run at commit 5a9ff25, whose
sign-off figures are in `runs/signoff.csv`, unless the source column names
another run. The commits after it change no layout: they add documents,
records, the pending row, the routed pictures and a helper shared by the
self-tests, which were run again on that run's layouts.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | slack >= 0 | slice +51 ps, top +151 ps; flat +78.6 ps | `make signoff` run |
| hold at SS and FF | slack >= 0 | slice +4.2 ps, top +7.1 ps; flat +0.3 ps at one output port, +5.2 ps inside the slices | `make signoff` run |
| static IR drop | 3% per rail at 1.25 times peak; 0.6% slice and 1.8% top of the 2.4% at peak | sign-off: slice 0.27%; top 2.67% at the lumped slice nodes (`tool:` row), 1.72% elsewhere. Own check at 1.25 times: slice 0.44%, top 1.60%, flat 1.93% | `make signoff` run |
| SLVT share of cells | at most 35% | slice 1.95%, whole block 2.15% | `make signoff` run |
| outline | fixed at RTL freeze from 52% | L of 248,193 um² at 52.0% (bounding box 823.99 x 430.38 um, sign-off's die_area_um2 354,627) | `make outline`, `make signoff` run |
| mesh port budgets | 500 ps in and out | held by the constraints; sdc and slack pass at the top | `make signoff` run |
| register port budgets | 5 ns in and out | as above | `make signoff` run |
| grant latency, upgrade with no other sharer | at most 13 cycles | 12 cycles on every slice | bench, test=latency |
| sustained request rate | 1000 per 1000 cycles | 1000 | bench, test=workload |
| peak load for IR | larger of the upgrade storm and BIST | BIST on all slices, 313.2 mW for the block (300.6 mW in the slices and memories) | `make signoff` run |
| coverage | 90% of lines and branches | slice 98.9% and 98.2%, top 99.0% and 97.4% | `make signoff` run, and CI |
| slice cells | ceiling 50,000 (estimate 25,000) | 27,837 synthesized, 35,298 placed after routing | `make signoff` run |
| top cells of its own | ceiling 28,000 (estimate 14,000) | 24,002 synthesized, 42,435 placed after routing | `make signoff` run |

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs these steps and ends with a line that counts passed and failed steps:

| step | what it checks |
|---|---|
| lock | the limits in `signoff/` equal the locked copies |
| macro-views | the memories' Liberty views without the kit's energy tables, for sign-off |
| bench-mastic_hn, bench-hn_slice | `signoff run --only lock,design,bench,coverage,mutants` at both levels, beside the other steps |
| synth-hn_slice, synth-mastic_hn | synthesis of both levels |
| place-hn_slice | floorplan, grid, scan swap and stitching, placement of the slice; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| equiv-hn_slice | the placed slice netlist against the RTL |
| early-hn_slice, early-mastic_hn | `signoff run --early` on the placed slice and the synthesized top |
| floorplan-hn_slice, floorplan-check-fails | the floorplan and scan check on the placed slice, and the same check refusing two damaged layouts |
| place-mastic_hn, floorplan-mastic_hn | the top placed on the L outline with the slice's views, and its floorplan check |
| outline, outline-check-fails | both layouts against the outline at 52%, and the check refusing ten bad inputs |
| own-checks, own-checks-fail | the project's scan shift, four-state reset, SLVT and peak-load checks, and each of them refusing its bad inputs |

`make signoff` runs outside CI. It builds both levels from the RTL to GDS and
the hand-off views, runs the sign-off command on the slice and then the top,
and then the project's checks on the final netlists, flat timing
(`make flat-timing`), the IR check at 1.25 times the peak load
(`make check-ir`, which also writes the activity file of the BIST peak,
`build/ir/activity/mbist.vcd`) and the outline check. Each step runs even when
another has failed. `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`. The self-tests of the checks that need routed layouts are
`make flat-timing-selftest` and `make check-ir-selftest`. Other targets:
`make gds-LEVEL`, `make handoff`, `make picture-route-LEVEL`, `make outline`,
`make slice-feeds` (the slice's IR feed points, committed in
`signoff/hn_slice.feeds.toml`) and `make model` (protocol models; needs
Debian's rumur).

The project needs the `signoff` command installed on the machine, which is the
project's sign-off, together with OpenROAD, Verilator, KLayout's Python module
(`$PYTHON_EXE`), ImageMagick's `convert` for the pictures and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis,
place-and-route, simulation and equivalence tools, their versions and which
step each runs are listed in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | simulation models of the macros and the clock-gate cell; `models/murphi/` the protocol models |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/cases/` | directed cases read by the races run |
| `constraints/` | SDC by level and mode (func, shift, mbist) |
| `flow/` | layout scripts by stage, flat timing and the IR script |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table, the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `scripts/`, `tests/` | the CI driver and the project's own checks with their self-tests |

## Open work

- `mastic_hn:ir` (`tool:`): the sign-off command's IR check at the top lumps
  each hardened slice's current at one node; the project's IR check stands in.
  The top's whole run therefore ends in SIGNOFF FAIL on that item alone; a
  run with the row in place, which would read OPEN, has not been made.
- Flat hold at the FF corner is +0.3 ps at the output port `rspin0_credit`,
  because flat the constraints take the port's reference from a register
  inside a slice. Inside the slices flat hold is +5.2 ps.
- The sustained workload run holds about ten pending entries per slice, so it
  does not show the depth of 32 at its sizing point (`runs/synthesis.rst`).
- The slice and top stage scripts repeat each other in places and are to be
  folded into shared procedures.
- The deck of the sign-off command runs on a sample of windows (731 of 3,652
  at the top, 52 of 260 in the slice); other draws (`--seed`) are not run.
