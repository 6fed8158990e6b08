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

The design is not signed off. Both levels are routed and streamed to GDS from
the committed scripts, and each has had a whole sign-off run.

`hn_slice` passed its first whole run (SIGNOFF PASS,
`runs/hn_slice_signoff_1.rst`). Its IR run was then fed as the specification
asks, at the crossings of the top's M7 straps with its M6 supply pins and at
the BIST peak, and reads 1.34% against the slice's 0.6% share
(`runs/hn_slice_ir_1.rst`). That miss stands in `signoff/pending`. The kit's
views of the memories add their own power to the specification's, so the
figure is high, and the fix is the next work.

`mastic_hn` is routed with no overflow and no router violation, and its first
whole run passed 24 checks, timing in every mode and corner among them
(`runs/mastic_hn_signoff_1.rst`). It misses the top's IR share (2.27% against
1.8%) and the kit's V6 spacing rule in the grid's M2-to-M7 via arrays, and the
slice's GDS must be judged again by a slice run before the levels check can
pass. These stand in `signoff/pending`.

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`) |
| protocol models | both pass (`make model`, outside CI) |
| RTL of both levels, testbench and reference model | complete; eleven runs pass |
| constraints by mode | func, shift and mbist at both levels; early sign-off passes (PARTIAL) |
| mutants | both levels meet the bars (top 27 of 30 and 15 of 20, slice 27 of 30 and 14 of 20) |
| coverage | slice 98.9% of lines and 98.2% of branches; top 99.0% and 97.4% (outside CI, RTL not yet frozen) |
| project's own checks | scan shift through all 19 chains, four-state reset, SLVT share and peak load pass on the placed netlists |
| hn_slice layout | routed, GDS and views written; whole run passed before the IR feed was corrected |
| mastic_hn layout | routed, GDS with the slice merged; first whole run: 24 checks pass, IR, DRC and levels open |
| flat timing across the levels, IR at 1.25 times load, outline at 52%, RTL freeze | not done |

Figures below come from the CI run at commit 01a4b74, the slice's sign-off run
at 30ed22b, its IR run at 05e3818 and the top's first sign-off run at 05e3818 with the configuration of 01a4b74,
as the source column says.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | slack >= 0 | slice +60 ps and top +129 ps after routing, func, shift and mbist, each level with the other's views | slice and top sign-off runs |
| hold at SS and FF | slack >= 0 | slice +6.5 ps, top +5.3 ps | slice and top sign-off runs |
| static IR drop | 3% per rail at 1.25 times peak; 0.6% slice and 1.8% top of the 2.4% at peak | slice 1.34% at the BIST peak fed at the M7 crossings (over its share); top 2.27% at the BIST peak fed over the bump pads (over its share) | `runs/hn_slice_ir_1.rst`, top sign-off run |
| SLVT share of cells | at most 35% | slice 7.2% placed, whole block 6.4% placed | CI run, SLVT check |
| mesh port budgets | 500 ps in and out | held by the constraints; sdc check passes at both levels | CI run, early sign-off |
| register port budgets | 5 ns in and out | as above | CI run, early sign-off |
| grant latency, upgrade with no other sharer | at most 13 cycles | 12 cycles on every slice | bench, test=latency |
| sustained request rate | 1000 per 1000 cycles | 1000 | bench, test=workload |
| memory BIST on the final netlist | passes | every bench run, test=mbist included, passes on each level's final netlist (gatesim at both levels) | slice and top sign-off runs |
| peak load for IR | larger of the upgrade storm and BIST | BIST on all slices, 258.6 mW into the macros over 1,000 cycles (storm 4.6 mW) | CI run, peak-load check |
| slice cells | ceiling 50,000 (estimate 25,000) | 27,837 synthesized, 34,082 placed after routing | slice sign-off run |
| top cells of its own | ceiling 28,000 (estimate 14,000) | 24,002 synthesized | CI run |

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs these steps and ends with a line that counts passed and failed steps:

| step | what it checks |
|---|---|
| lock | the limits in `signoff/` equal the locked copies |
| bench-mastic_hn, bench-hn_slice | `signoff run --only lock,design,bench,mutants` at both levels, beside the other steps |
| synth-hn_slice, synth-mastic_hn | synthesis of both levels |
| place-hn_slice | floorplan, grid, scan swap and stitching, placement of the slice; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| equiv-hn_slice | the placed slice netlist against the RTL |
| early-hn_slice, early-mastic_hn | `signoff run --early` on the placed slice and the synthesized top |
| floorplan-hn_slice, floorplan-check-fails | the floorplan and scan check on the placed slice, and the same check refusing two damaged layouts |
| place-mastic_hn, floorplan-mastic_hn | the top placed on the L outline with the slice's views, and its floorplan check |
| own-checks, own-checks-fail | the project's scan shift, four-state reset, SLVT and peak-load checks, and each of them refusing its bad inputs |

Other targets: `make gds-hn_slice`, `make gds-mastic_hn`, `make model`
(protocol models, outside CI; needs Debian's rumur), and `make signoff`, which
builds every level to GDS and runs the project's checks and the sign-off
command at each level, outside CI.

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

## Open work

- The IR shares at both levels (`signoff/pending`): macro views with the
  specification's power alone, finer M5 straps over the payload macros, and
  more M7 or M8 over the spine's clock buffers; then the split of the 2.4%
  between the levels is revisited.
- The V6 spacing of the top grid's M2-to-M7 via arrays, a whole slice run on
  the GDS that the top merges, and the top's recorded figures.
- Flat timing across the hierarchy in every mode and corner, the IR check at
  1.25 times the peak load, and the utilization of the L outline at 52%,
  which sets the outline at RTL freeze.
- The sustained workload run holds about ten pending entries per slice, so it
  does not show the depth of 32 at its sizing point (`runs/synthesis.rst`).
- The slice and top stage scripts repeat each other in places and are to be
  folded into shared procedures.
