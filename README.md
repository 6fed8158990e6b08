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

Release 1.2 is a new base layout of release 1.1's function: the same RTL and
bench, laid out anew at the same clock, constraints, outline and limits,
with the hold and repair buffering cut at their causes
(`runs/recovery_1.rst`, `runs/recovery_2.rst`). Release 1.1's patch is
folded into the mainline RTL and bench, and the bench equals the locked
copy. 1.2 differs from 1.1 in its layout settings only
(`flow/*/settings_1_2.tcl` and the stage hook that `tools/README.rst`
describes). Placement keeps none of the timing-driven placer's own repair.
The slice's scan chains are stitched again by clock leaf once the tree
stands, and its tree sizes its buffers by load. Hold repair pads only the
ends that miss its margin, once the placement is improved, and again on
extracted wires after routing. The top gives its spare setup slack to area
and power and no longer buffers against switching neighbours. Releases 1.0
and 1.1 still build to their recorded hashes in folders of their own
(below).

The figures below come from `make signoff SIGNOFF_FLAGS="--record -j 6"` in a
clean clone of commit 9109633 with an empty build folder
(`runs/release_1_2.rst`). Later commits change records, documents, the
pending list, one selftest's expected message, and the path by which a
level's settings file finds release 1.2's, which the outline check needed.
The layout commands are unchanged.

- `hn_slice` 1.2 is not signed off. Every check passes but the power goal:
  39.575 mW at the BIST peak against at most 39.57 mW (1.1's 39.5718). After
  three attempts it stands in `signoff/pending` (`runs/release_1_2.rst`), so
  the slice is OPEN on it and its `--release` run fails. Cell area is
  5,044.5 um² against at most 5,070 (1.1: 5,340.57), setup +50.0 ps and hold
  +2.7 ps.
- `mastic_hn` 1.2 is not signed off. Its goals pass (5,083.9 um² against at
  most 5,690, 332.18 mW against 332.99, setup +154.7 ps), and two items are
  open: `levels`, since the slice is not signed off, and `ir`, the `tool:`
  row of earlier releases with the same figures. A release run of the top
  cannot pass while the `ir` row stands.
- The whole block has 274,109 cells after routing (1.1: 324,849), the slice
  269 hold cells (3,949 by the same rule) and the top 1,316 (2,604).
- Project checks pass on the 1.2 layouts but for two. The cell count
  misses two class aims (slice register ends 73 of 50, top slice-output
  ends 81 of 10), and the slice's models against flat are 0.1 ps optimistic
  at one pin that has 352 ps of slack. Both are open below. The outline
  check stopped in the release build on the settings path and passed when
  run again on ed3199c in the same build folder.
- CI (`.ci/run` in a clean clone with an empty HOME): 21 of 21 steps on
  e1c4fce in 585 s, and again on 625617a in 576 s.
- `make eco-layouts` in a clean clone of 8adc0e1 rebuilt 1.0's and 1.1's
  layouts, netlists, parasitics, views and GDS to the hashes of
  `runs/release_1_1.rst`.

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`); the clock trees of 1.2, the review rows of its plan (RP-1 to RP-5) and of 1.1 (RV-15 to RV-18) included |
| RTL of both levels, testbench and reference model | 1.1's function in the mainline; the bench equals the locked copy; an extra bench tests EC-4 |
| outline | L of 823.99 x 430.38 um with a 405.97 x 262.17 um notch, 248,193 um² at 52% (specification, Area and floorplan); the locked die-area goal of 354,650 um² on its bounding box |
| hn_slice (1.2) | SIGNOFF FAIL in the release build on the power goal alone, which now stands in `signoff/pending` |
| mastic_hn (1.2) | SIGNOFF FAIL in the release build on `levels` (the slice), OPEN on `ir` (`tool:` row); `levels` now stands in `signoff/pending` |
| project's own checks | pass on the 1.2 layouts, but for two class aims of the cell count and one pin of the models against flat |
| hand-off | `make handoff`: release 1.2's layouts, netlists, SPEF, stand-alone and source constraints, the slice's LEF and Liberty models, IR maps and tables, peak-load activity, with checksums (`doc/integration.rst`, `runs/release_1_2_handoff.sha256`) |

## Targets and results

Figures are release 1.2's, from its release build (`runs/release_1_2.rst`),
unless the source column names another run. 1.1's are in brackets.

| target | specification | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | slack >= 0; 1.2 at least +25 ps | slice +50.0 ps (+44.7), top +154.7 ps (+150.8), flat +86.0 ps (+78.6); estimate where a path starts or ends at a memory: typical-only memory view ([Memory paths](doc/integration.rst)) | sign-off runs, `make flat-timing` |
| hold at SS and FF | slack >= 0 | slice +2.7 ps (+4.18), top +7.5 ps (+3.36), flat +3.5 ps at FF (+5.1); estimate where a path starts or ends at a memory: typical-only memory view ([Memory paths](doc/integration.rst)) | as above |
| area of 1.2 | slice at most 5,070 um², top at most 5,690 um² | slice 5,044.5 (5,340.57), top 5,083.9 (5,994.3) | sign-off goals |
| power at the BIST peak | 1.2 not above 1.1 | slice 39.575 mW (39.5718), missed; top 332.18 mW (332.99) | sign-off goals |
| power at the workload, less the memories' fixed power | 1.2 not above 1.1 | slice 5.219 mW (5.341), top 56.66 mW (58.36) | `make power-workload`, `runs/release_1_2.rst` |
| cell counts of 1.2 | slice hold cells at most 1,200; whole block at most 300,000 after routing; the class aims of `flow/cell_limits_1_2.toml` | 269; 274,109; two class aims missed | `make cell-counts` |
| SLVT share of cells | at most 35%; 1.2 under 3% for the slice, the top and the block | slice 1.55%, whole block 1.42%, the top's own under 3% | `make checks` |
| static IR drop | 3% per rail at 1.25 times peak; 0.6% slice and 1.8% top of the 2.4% at peak | sign-off: slice 0.269%; top 2.815% (VDD) at the slice pin nodes (`tool:` row). Own check at 1.25 times: slice 0.42%, top 1.68%, flat 1.94% | sign-off runs, `make check-ir` |
| memory BIST | passes in simulation on the final netlist | passes on the top's netlist with eight copies of the slice's: two runs of 2,568 and 2,566 cycles, and `mbist_done` 1 and `mbist_fail` 0 at the end, neither unknown in the 8,374 cycles that the BIST test simulates after reset | `make check-bist-netlist` |
| outline | fixed at RTL freeze from 52% | 1.0's L of 248,193 um², unchanged; the synthesis fills 52.1%; bounding box 354,627 um² against the goal of 354,650 | `make check-outline`, sign-off goals |
| mesh and register port budgets | 500 ps and 5 ns in and out | held by the constraints; sdc and slack pass at both levels, and the stand-alone constraints give the same slacks | sign-off runs, `make check-sdc` |
| grant latency, upgrade with no other sharer | at most 13 cycles | 12 cycles on every slice, on the RTL and on the netlists | bench test=latency, `make check-bist-netlist` |
| sustained request rate at the sizing point | 1000 per 1000 cycles | 1000, with at most 29 requests open in a slice | bench test=workload, `runs/throughput_1.rst` |
| coverage | 90% of lines and branches | slice 98.87% and 98.23%, top 99.01% and 97.86% | sign-off runs |
| mutants | at the bars in every draw | all at the bars: slice 29, 27 and 29 of 30; top 27, 26 and 26 of 30 | `runs/release_1_2.rst` |
| size: slice | estimate 25,000 cells, ceiling 50,000 | 27,930 synthesized, 29,017 placed, 30,229 after routing (taps and fill aside) | `make cell-counts` |
| size: top's own logic | estimate 14,000 cells, ceiling 28,000 | 24,002 synthesized, 28,533 placed, 32,277 after routing | `make cell-counts` |
| size: whole block | about 214,000 cells as placed, 80 memories | 260,669 placed and 274,109 after routing (taps and fill aside), 80 memories | `make cell-counts` |

The top's own logic is over its estimate because 4,055 of its flops are the
SNP and RSP-out egress buffers (`runs/synthesis.rst`).

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs these steps and ends with a line that counts passed and failed steps:

| step | what it checks |
|---|---|
| lock | the limits in `signoff/` and the bench equal the locked copies |
| macro-views | the memories' Liberty views without the kit's energy tables, for sign-off |
| bench-mastic_hn, bench-hn_slice | `signoff run --only lock,design,bench,coverage,mutants` with both levels' 1.2 configurations, the EC-4 extra bench among them, beside the other steps |
| synth-hn_slice, synth-mastic_hn | synthesis of both levels |
| place-hn_slice | floorplan, grid, scan swap and stitching, placement of the slice with release 1.2's settings; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| equiv-hn_slice | the placed slice netlist against the RTL |
| early-hn_slice, early-mastic_hn | `signoff run --early` on the placed slice and the synthesized top |
| floorplan-hn_slice, floorplan-check-fails | the floorplan and scan check on the placed slice, and the same check refusing two damaged layouts |
| place-mastic_hn, floorplan-mastic_hn | the top placed on the L outline with the slice's views, and its floorplan check |
| outline, outline-check-fails | both layouts against the outline at 52%, and the check refusing ten bad inputs |
| own-checks, own-checks-fail | the project's scan shift, four-state reset, reset-crossing, SLVT, peak-load and netlist BIST checks, and each of them refusing its bad inputs |
| bist-check-fails, slvt-check-fails | the netlist BIST check refusing a slice copy with a broken memory pin, and the SLVT check refusing shares over 3% and bad limits |
| source-1.0 | release 1.0's sources, the mainline's with release 1.1's patch taken back out |

`make signoff` runs outside CI. It builds release 1.2 in `build`: both levels
from the RTL to GDS, the slice's views, and the top on them. It then runs the
sign-off command on the slice and the top with their 1.2 configurations, and
the project's steps: the stand-alone constraints and their check against the
sign-off figures (`make check-sdc`), the checks on the final netlists and
the RTL (`make checks`: scan shift, four-state reset, reset crossings, SLVT
share, peak load, memory BIST and grant latency on the whole block), the
activity of both peak-load
candidates (`make activity`), flat timing (`make flat-timing`), the top timed
with the slice's models against flat (`make flat-boundary`), the IR check at
1.25 times the peak load with maps of each level and flat (`make check-ir`),
the outline check, and the cell counts with their limits and the class of
every added cell (`make cell-counts`, `make cell-classes`). Each step runs
even when another has failed, and the hand-off (`make handoff`, described in
`doc/integration.rst`) is collected last. `SIGNOFF_FLAGS=--record` writes the
figures to `runs/signoff.csv`. `make power-workload` measures both levels'
power at the functional workload into their own folders, the slice first.

Releases 1.0 and 1.1 build in folders of their own: `make signoff-1.0`
builds and signs off 1.0 in `build/r1_0` from a copy of the sources with
release 1.1's patch taken back out (`make source-1.0`), and
`make signoff-1.1` runs 1.1's ECO stage on 1.0's routed slice in `build/r1_1`
and signs 1.1 off there, with the check that its top is 1.0's to the byte
(`make check-top-kept`). `make eco-layouts`, `make handoff-1.0`,
`make handoff-1.1` and `make power-workload-1.1` do their parts alone.
The self-tests of the checks that need routed layouts are
`make flat-timing-selftest`, `make flat-inputs-selftest`,
`make flat-boundary-selftest`, `make check-sdc-selftest`,
`make activity-selftest`, `make check-ir-selftest`,
`make cell-counts-selftest` (on 1.1's layouts against 1.2's limits) and
`make check-top-kept-selftest`.
Other targets: `make eco-picture` (`doc/images/hn_slice_eco.png`), `make gds-LEVEL`,
`make picture-route-LEVEL`, `make outline`, `make memory-paths-selftest`
(the memory paths table refusing bad inputs), `make sim-bench TEST=NAME`
(one bench run, with `PT_DEPTH=N` for a trial depth), `make slice-feeds`
(the slice's IR feed points, committed in `signoff/hn_slice.feeds.toml`) and
`make model` (protocol models; needs Debian's rumur). The layout stages run at
eight threads, at which both levels rebuild to the byte
(`runs/flow_fold_1.rst`).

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
| `tb/` | the self-checking top-level testbench and its reference model, equal to the locked copies |
| `tests/cases/` | directed cases read by the races run |
| `tests/ec4_reg_reset_tb.sv` | extra bench of the top: a register-port reset in every cycle of a write of `OCCUPANCY` |
| `tests/reset_crossing_tb.sv` | bench of `make check-reset-crossing`: each reset across every clock edge, the flops that see it change taking their old or new value one by one (`runs/reset_crossing_1.rst`) |
| `constraints/` | SDC by level and mode (func, shift, mbist) |
| `flow/` | layout scripts by stage, with each level's settings and release 1.2's beside them, flat timing and the IR script |
| `tools/` | everything that names the team's tools |
| `eco/` | release 1.1's patch, folded into the mainline, and the make rules of the 1.0 and 1.1 builds |
| `signoff/` | sign-off configurations of 1.0, 1.1 and 1.2 and their workload runs, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table, the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `scripts/`, `tests/` | the CI driver and the project's own checks with their self-tests |

## Open work

- Release 1.3 is not on this branch. Its RTL mends the directory's ECC
  write-back (a repair pass writes back every damaged word) and the register
  bridge's reset crossings (plain two-flop synchronizers of each domain's
  synchronized reset), with bench tests that fail on 1.2's RTL, a memory-path
  slack report and a 1.3 flow; all of it stands on branch `release-1.3`. Its
  first build (`runs/release_1_3_trial.txt` there, commit 3481481) is not
  signed off: the slice misses its area and power goals (5,134.2 um², 39.813
  mW), the top fails crossings, three slew pins and its power goal, and the
  SLVT, outline and cell-count checks fail.
- The register bridge's reset crossings are mended on this branch
  (`runs/reset_crossing_1.rst`), but the top's sign-off configurations still
  list 1.2's `[[crossing]]` entries for the reset control; the record gives the
  entries for the mended one, not yet through the crossings check.
- The figures of paths to and from the memories rest on the kit's typical-only
  memory views and are estimates. The setup and hold rows of the targets table
  say so, and `doc/integration.rst` (Memory paths) holds their table, with
  each figure TBD until the next release build runs `make check-sdc` and
  `make flat-timing`; it is to be checked again once real SS and FF memory
  views exist.
- `hn_slice_1_2:goals:power_mw`: the slice's power at the BIST peak is
  39.575 mW against 1.1's 39.5718. The clock tree and hold cells save
  0.16 mW, but the scan links, stitched by clock leaf, are 60% longer
  (20,004 against 12,461 um from flop to flop) and the flops drive them
  without hold cells between. Two further layouts, a tree with smaller leaves and
  lower setup margins after the tree, read 39.585 and 39.599 mW. The slice
  is OPEN on it, its `--release` run fails, and the top's `levels` check is
  open with it (`mastic_hn_1_2:levels`).
- `mastic_hn*:ir` (`tool:`): the sign-off command's IR solution at the top
  loads each hardened slice's current at the middle of each of its M6 pins;
  the project's IR check stands in. Tried again in release 1.2's run with
  the same figures (2.815% and 2.456%). A release run of the top cannot pass
  while the row stands.
- Class aims of the cell count (`flow/cell_limits_1_2.toml`, rows
  `cells:*` in `signoff/pending`): hold cells on the slice's
  register-to-register ends are 73 against 50, and on the top's ends
  launched by slice outputs 81 against 10, after three ways of setting the
  hold margins (`runs/recovery_2.rst`). `make cell-counts` fails on them.
- The slice's models against flat (`make flat-boundary`) are optimistic by
  0.1 ps at one pin, `u_slice4/scan_out[0]` in hold at SS, where the views
  read +351.9 ps and flat +351.8 ps. The views' 5 ps margin does not cover
  the scan output's net since the chains were stitched again; the check
  fails on it.
- The class aims were written after the first two 1.2 layout runs (the
  unchanged flow and the first trial), from `runs/recovery_1.rst`, not
  before them as planned.
- Mutant survivors: every draw meets the bars (`runs/release_1_2.rst`). Two
  survivors of the slice's default draw can be shown at a port and no run
  reaches them (90 and 102, `runs/mutants_4.rst`). The timing-only
  survivors are reasoned, not shown.
- The EC-4 extra bench cannot tell one replayed write from two with a
  constant count, and cuts only writes of `OCCUPANCY` at one reset length
  and clock phase.
- The EC-4 extra bench repeats about eighty lines of the locked bench's
  clocks and DUT hookup, since the locked bench cannot be split to share
  them.
- The bench's sweep of victims beside held ways, the last phase of `evict`,
  repeats about sixty lines of that run's round of held ways
  (`runs/mutants_3.rst`).
- Deck draws: both 1.2 levels pass their default draw and `--seed 1` and
  `--seed 2` (`runs/release_1_2.rst`); the windows that no draw held were
  not checked.
- The equivalence of the slice rests on random cycles at 7 of 20,759
  compare points (the sign-off command's note), against 5 in 1.1.
