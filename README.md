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

Release 1.3 mends two faults of release 1.2's RTL and lays both levels out
anew at 1.2's clock, constraints, outline, limits and goals. In the slice, a
lookup that leaves a damaged directory word unwritten queues a repair pass
of its set, so that every damaged word is written back and each damaged
entry is counted once (specification, Initialization and errors;
`runs/ecc_writeback_1.rst`). At the top, each half of the register bridge
takes the other domain's synchronized reset through a plain two-flop
synchronizer, so that its assertion is sampled on a clock edge like its
release (`runs/reset_crossing_1.rst`). The bench has four new ECC runs, and
`make check-reset-crossing` drives each reset across every edge of the other
clock. The layout flow is 1.2's with these changes (`flow/*/settings_1_3.tcl`,
`tools/README.rst`, `runs/release_1_3.rst`): the slice's setup repair on
global routes changes only the failing paths' cells and gives the slack
above 25 ps to area and power, and its repair on extracted wires reads the
constraints again and pads hold to 8 ps; the top places the epoch bits'
inverters beside their registers and times its own registers at the slices'
clock latency during placement. The outline check derives the outline from
the content at RTL freeze, as the specification sets it. Earlier releases
build at commit e84d5bb (below).

The figures below come from `make signoff SIGNOFF_FLAGS="--record -j 6"` in a
clean clone of commit 29da2e5 with an empty build folder
(`runs/release_1_3.rst`). Later commits change records, documents, the
pending list, and one make rule (the top's placement is redone when the
slice's slow view changes, which a clean build does not need).

- `hn_slice` 1.3 is not signed off. Every check passes but the power goal:
  39.705 mW at the BIST peak against at most 39.57 mW (1.2: 39.575, also
  over), which stands in `signoff/pending`, so its `--release` run would fail.
  Cell area is 5,066.8 um² against at most 5,070 (1.2: 5,044.5), setup
  +48.1 ps and hold +3.9 ps.
- `mastic_hn` 1.3 is not signed off. Its power goal fails with the slices'
  power (333.47 mW against 332.99; 1.2: 332.18), and `levels` fails while
  the slice is not signed off; both were added to `signoff/pending` after
  the release build, whose run therefore reports them as FAIL. `ir` is OPEN on the `tool:` row of earlier releases,
  tried again with the same finding (2.824% and 2.4639%). Area is 5,172 um²
  against at most 5,690, setup +146.7 ps and hold +3.2 ps. Crossings and
  electrical limits pass.
- The whole block has 275,814 cells after routing (1.2: 274,109), the slice
  226 hold cells (269) and the top 1,290 (1,316).
- Project checks pass on the 1.3 layouts but for one class aim of the cell
  count: 103 hold cells on the top's ends launched by slice outputs against
  10 (1.2: 81). The slice's models are nowhere optimistic against flat.
- CI (`.ci/run` in a clean clone with an empty HOME): 20 of 20 steps on
  29da2e5, and again on 92d6686 in 688 s.

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`); the repair pass and the reset synchronizers of 1.3 and their review rows (RV-19, RV-20) included |
| RTL of both levels, testbench and reference model | 1.3: the directory's repair pass and the bridge's reset synchronizers; the bench counts ECC by the specification's rule in four new runs; extra benches test EC-4 and the reset crossings |
| outline | L of 823.99 x 430.38 um with a 405.97 x 262.17 um notch, 248,193 um² at 52% of the content at RTL freeze (specification, Area and floorplan); 1.3's content fills 52.2%; the locked die-area goal of 354,650 um² on its bounding box |
| hn_slice (1.3) | SIGNOFF FAIL in the release build on the power goal alone, which stands in `signoff/pending` |
| mastic_hn (1.3) | SIGNOFF FAIL in the release build on its power goal and `levels`, both now in `signoff/pending`; OPEN on `ir` (`tool:` row) |
| project's own checks | pass on the 1.3 layouts, but for the class aim of slice-output hold cells at the top |
| hand-off | `make handoff`: release 1.3's layouts, netlists, SPEF, stand-alone and source constraints, the slice's LEF and Liberty models, IR maps and tables, peak-load activity, with checksums (`doc/integration.rst`, `runs/release_1_3_handoff.sha256`) |

## Targets and results

Figures are release 1.3's, from its release build (`runs/release_1_3.rst`),
unless the source column names another run. 1.2's are in brackets. Setup
and hold figures of paths that start or end at a memory are estimates: they
rest on the kit's typical-only memory view (`doc/integration.rst`, Memory
paths).

| target | specification | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | slack >= 0; at least +25 ps (goal of 1.2, kept) | slice +48.1 ps (+50.0), top +146.7 ps (+154.7), flat +83.3 ps (+86.0); paths to and from memories: slice +119.7 ps, flat +108.1 ps (estimates) | sign-off runs, `make flat-timing`, `make check-sdc` |
| hold at SS and FF | slack >= 0 | slice +3.9 ps (+2.7), top +3.2 ps (+7.5), flat +8.1 ps at FF (+3.5); paths to and from memories: slice +10.2 ps, flat +13.9 ps at FF (estimates) | as above |
| area (goals of 1.2, kept) | slice at most 5,070 um², top at most 5,690 um² | slice 5,066.8 (5,044.5), top 5,172 (5,083.9) | sign-off goals |
| power at the BIST peak (goals of 1.2, kept) | not above 1.1's 39.57 and 332.99 mW | slice 39.705 mW (39.575), missed; top 333.47 mW (332.18), missed | sign-off goals |
| power at the workload, less the memories' fixed power | 1.2 not above 1.1 (1.1: 5.341 and 58.356 mW) | slice 5.379 mW (5.219), top 58.18 mW (56.66) | `make power-workload` in the release build |
| cell counts | slice hold cells at most 1,200; whole block at most 300,000 after routing; the class aims of `flow/cell_limits_1_3.toml` | 226; 275,814; the top's slice-output aim missed (103 of 10) | `make cell-counts` |
| SLVT share of cells | at most 35%; under 3% for the slice, the top and the block | slice 2.19% (1.55%), whole block 1.98% (1.42%), the top's own under 3% | `make checks` |
| static IR drop | 3% per rail at 1.25 times peak; 0.6% slice and 1.8% top of the 2.4% at peak | sign-off: slice 0.252%; top 2.824% (VDD) at the slice pin nodes (`tool:` row). Own check at 1.25 times: slice 0.31%, top 1.69%, flat 1.82% | sign-off runs, `make check-ir` |
| memory BIST | passes in simulation on the final netlist | passes on the top's netlist with eight copies of the slice's: two runs of 2,568 and 2,566 cycles, `mbist_done` 1 and `mbist_fail` 0 at the end, no unknown | `make check-bist-netlist` |
| outline | fixed at RTL freeze from 52% | 1.0's L of 248,193 um², unchanged; 1.3's synthesis fills 52.2%; bounding box 354,627 um² against the goal of 354,650 | `make check-outline`, sign-off goals |
| mesh and register port budgets | 500 ps and 5 ns in and out | held by the constraints; sdc and slack pass at both levels, and the stand-alone constraints give the same slacks | sign-off runs, `make check-sdc` |
| grant latency, upgrade with no other sharer | at most 13 cycles | 12 cycles on every slice, on the RTL and on the netlists | bench test=latency, `make check-bist-netlist` |
| sustained request rate at the sizing point | 1000 per 1000 cycles | 1000, with at most 29 requests open in a slice | bench test=workload |
| coverage | 90% of lines and branches | slice 98.91% and 98.27%, top 99.03% and 97.52% | sign-off runs |
| mutants | at the bars | default draw only: slice 29 of 30 and control 17 of 20; top 27 of 30 and control 16 of 20 | sign-off runs |
| size: slice | estimate 25,000 cells, ceiling 50,000 | 28,151 synthesized, 29,310 placed, 30,399 after routing (taps and fill aside) | `make cell-counts` |
| size: top's own logic | estimate 14,000 cells, ceiling 28,000 | 24,146 synthesized, 28,892 placed, 32,622 after routing | `make cell-counts` |
| size: whole block | about 214,000 cells as placed, 80 memories | 263,372 placed and 275,814 after routing (taps and fill aside), 80 memories | `make cell-counts` |

The top's own logic is over its estimate because 4,055 of its flops are the
SNP and RSP-out egress buffers (`runs/synthesis.rst`).

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs these steps and ends with a line that counts passed and failed steps:

| step | what it checks |
|---|---|
| lock | the limits in `signoff/` equal the locked copies |
| macro-views | the memories' Liberty views without the kit's energy tables, for sign-off |
| bench-mastic_hn, bench-hn_slice | `signoff run --only lock,design,bench,coverage,mutants` with both levels' 1.3 configurations, the EC-4 extra bench among them, beside the other steps |
| synth-hn_slice, synth-mastic_hn | synthesis of both levels |
| place-hn_slice | floorplan, grid, scan swap and stitching, placement of the slice with release 1.3's settings; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| equiv-hn_slice | the placed slice netlist against the RTL |
| early-hn_slice, early-mastic_hn | `signoff run --early` on the placed slice and the synthesized top |
| floorplan-hn_slice, floorplan-check-fails | the floorplan and scan check on the placed slice, and the same check refusing two damaged layouts |
| place-mastic_hn, floorplan-mastic_hn | the top placed on the L outline with the slice's views, and its floorplan check |
| outline, outline-check-fails | both layouts against the outline at 52% of the content at RTL freeze, and the check refusing ten bad inputs |
| own-checks, own-checks-fail | the project's scan shift, four-state reset, reset-crossing, SLVT, peak-load and netlist BIST checks, and each of them refusing its bad inputs |
| bist-check-fails, slvt-check-fails | the netlist BIST check refusing a slice copy with a broken memory pin, and the SLVT check refusing shares over 3% and bad limits |

`make signoff` runs outside CI. It builds release 1.3 in `build`: both levels
from the RTL to GDS, the slice's views, and the top on them. It then runs the
sign-off command on the slice and the top with their 1.3 configurations, and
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

Releases 1.0, 1.1 and 1.2 build at commit e84d5bb, whose `make signoff`
builds 1.2 and whose `make signoff-1.0`, `make signoff-1.1`,
`make eco-layouts` and `make check-top-kept` build and check the earlier
two in `build/r1_0` and `build/r1_1` (that commit's README). Their scripts and
release 1.1's patch stay in `eco/`, outside the build and CI of 1.3.
The self-tests of the checks that need routed layouts are
`make flat-timing-selftest`, `make flat-inputs-selftest`,
`make flat-boundary-selftest`, `make check-sdc-selftest`,
`make activity-selftest`, `make check-ir-selftest`,
`make memory-paths-selftest` and `make cell-counts-selftest` (on release
1.1's layouts against 1.3's limits, with `CELL_SELFTEST_BUILD` and
`CELL_SELFTEST_PLACED` naming the folders of 1.1's and 1.0's builds).
Other targets: `make gds-LEVEL`,
`make picture-route-LEVEL`, `make outline`, `make sim-bench TEST=NAME`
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
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/cases/` | directed cases read by the races run |
| `tests/ec4_reg_reset_tb.sv` | extra bench of the top: a register-port reset in every cycle of a write of `OCCUPANCY` |
| `tests/reset_crossing_tb.sv` | bench of `make check-reset-crossing`: each reset across every clock edge, the flops that see it change taking their old or new value one by one (`runs/reset_crossing_1.rst`) |
| `constraints/` | SDC by level and mode (func, shift, mbist) |
| `flow/` | layout scripts by stage, with each level's settings and those of releases 1.2 and 1.3 beside them, flat timing, the memory-path report and the IR script |
| `tools/` | everything that names the team's tools |
| `eco/` | release 1.1's patch, folded into the mainline, and the make rules of the 1.0 and 1.1 builds, which run at commit e84d5bb |
| `signoff/` | sign-off configurations of releases 1.0 to 1.3 and their workload runs (this commit builds 1.3), locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table, the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `scripts/`, `tests/` | the CI driver and the project's own checks with their self-tests |

## Open work

- `hn_slice_1_3:goals:power_mw`: the slice's power at the BIST peak is
  39.705 mW against 1.1's 39.57. Release 1.2 was already 0.005 mW over (its
  scan links, stitched by clock leaf, are longer), and 1.3 adds the repair
  queue and pass to every slice. Giving the setup slack above 35 ps and then
  above 25 ps on global routes to area and power brought the area under its
  goal but not the power (`runs/release_1_3.rst`). The slice is not signed
  off, and the top's `levels` check is open with it (`mastic_hn_1_3:levels`).
- `mastic_hn_1_3:goals:power_mw`: the top's power at the BIST peak is
  333.47 mW against 332.99, 1.04 mW of the rise from the eight slice copies.
  The top's own layout was not tried for power.
- `mastic_hn*:ir` (`tool:`): the sign-off command's IR solution at the top
  loads each hardened slice's current at the middle of each of its M6 pins;
  the project's IR check stands in. Tried again in release 1.3's run with the
  same finding (2.824% and 2.4639%). A release run of the top cannot pass
  while the row stands.
- `cells:mastic_hn:hold_buffers:slice_output`: 103 hold cells on the top's
  ends launched by slice outputs against the aim of 10 (1.2: 81). The ways of
  setting the hold margins that 1.2 tried were not tried again on 1.3.
- The figures of paths to and from the memories rest on the kit's
  typical-only memory views and are estimates, to be checked again once real
  SS and FF views exist (`doc/integration.rst`, Memory paths).
- The repair queue's bound of four places rests on reasoning in the
  specification (new requests enter only while it is empty); no assertion
  checks that a full queue never takes a fifth set. The bench fills all four
  places, and fails with the queue cut to three (`runs/ecc_writeback_1.rst`).
- The reset-crossing bench splits flops on a reset's assertion only; a
  release falling across an edge, a flop staying metastable into the next
  cycle and register-port resets shorter than two `reg_clk` cycles are not
  tested (`runs/reset_crossing_1.rst`). The two `other` crossing entries of
  the top are taken on their reasons.
- Mutants: only the default draw ran for 1.3; both levels meet the bars in
  it. Its survivors have no better test yet: in the slice 24, and in the
  control draw 90, 103 (`replay_bank_busy` with the replay's bank bit stuck
  at 0) and 110; at the top 23, 24 and 26, and in the control draw 91, 96,
  105 and 106 (the sign-off runs' notes). Survivor 90, seen in 1.2 too, can
  be shown at a port and no run reaches it (`runs/mutants_4.rst`).
- Deck draws: the slice passes its default draw and `--seed 1` and
  `--seed 2` (52 of its 260 windows each); the top ran its default draw only
  (731 of 3,652 windows), and the windows that no draw held were not
  checked.
- No `--release` run was made for 1.3: the slice's power goal and the top's
  rows stand open.
- The class aims of the cell count were written after the first two 1.2
  layout runs, from `runs/recovery_1.rst`, not before them as planned.
- The EC-4 extra bench cannot tell one replayed write from two with a
  constant count, cuts only writes of `OCCUPANCY` at one reset length and
  clock phase, and repeats about eighty lines of the main bench's clocks and
  DUT hookup.
- The bench's sweep of victims beside held ways, the last phase of `evict`,
  repeats about sixty lines of that run's round of held ways
  (`runs/mutants_3.rst`).
- The equivalence of the slice rests on random cycles at 6 of 20,888
  compare points (the sign-off command's note).
