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

Release 1.4 is the block that this repository hands to chip integration: the
RTL of both levels, their layouts at the clock, constraints, outline, limits
and goals of 1.3, and the hand-off set of `make handoff`. A core reuses the
transaction number of a read no sooner than 9,216 cycles after the read's
data arrives, so a MemCancel that the home sends after a read served by
forward reaches memory before the number comes again (specification,
Obligations of the cores, and section MemCancel wait). The bound on that
MemCancel rests on the slice's grant unit, which lets a decision bypass its
picker only while no entry waits for the picker, and on the mesh stop's
return of RSP-out credits, an obligation of the interface (section
Obligations of the cores and the memory controller). The bench's
`number_reuse` run, at the end of `latency`, reuses every number exactly
that long after its data, and `make check-grant-bypass` drives the grant
unit alone against a bypass at every credit (`runs/number_reuse_1.rst`). The
layout settings of 1.4 are in `flow/*/settings_1_4.tcl` and their trials in
`runs/release_1_4.rst`. Release 1.3 builds at commit 2b5f372 and the earlier
releases at commit e84d5bb (below).

The figures below come from `make signoff SIGNOFF_FLAGS="--record -j 6"` in a
clean clone of commit f3f0504 with an empty build folder
(`runs/release_1_4.rst`). Later commits change records, documents, the
pending list and the bench's tests of flit errors and epochs; sign-off's
bench, coverage and mutant steps on the current bench give the coverage and
mutant figures below unchanged (`runs/flit_errors_1.rst`).

- `hn_slice` 1.4 is signed off: SIGNOFF PASS, 28 checks passed, every goal
  met. Cell area 5,069.7 um² against at most 5,070, power 39.561 mW at the
  BIST peak against at most 39.57, setup +38.6 ps against at least +25,
  hold +7.1 ps. Its `--release` run in the release build
  folder passed too (29 checks, `record` 18 of 18).
- `mastic_hn` 1.4 is not signed off: SIGNOFF OPEN, 28 checks passed and
  `ir` open on the `tool:` row of every release since 1.0, tried again with
  the same finding (2.8141% and 2.4539% at the slice copies' pin nodes).
  `levels` passes on the signed-off slice, and every goal is met: power
  332.34 mW against 332.99, area 5,220.6 um² against 5,690, setup
  +104.4 ps; hold +7.4 ps.
- The whole block has 278,513 cells after routing (1.3: 275,814), the slice
  278 hold cells (226) and the top 1,342 (1,290).
- Project checks pass on the 1.4 layouts but for two class aims of the cell
  count at the top: 303 hold cells on scan links against 250 (1.3: 190) and
  23 on ends launched by slice outputs against 10 (1.3: 103). The slice's
  models are nowhere optimistic against flat.
- CI (`.ci/run` in a clean clone with an empty HOME): 20 of 20 steps on
  f3f0504 in 770 s, and again on 3c83271 in 628 s, on 5a49ebd in 702 s and
  on e4aed9b in 803 s.

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`); the reuse time of 1.4, the mesh stop's RSP-out credit obligation and review row RV-21 included |
| RTL of both levels, testbench and reference model | 1.4: the grant unit's bypass waits while an entry waits for the picker; the bench's `number_reuse` checks every reuse of a number and the MemCancel's wait; the bench sends RSP-in flits of all eight epochs and RSP-in flits in error of each kind; extra benches test EC-4, the reset crossings and the grant bypass |
| outline | L of 823.99 x 430.38 um with a 405.97 x 262.17 um notch, 248,193 um² at 52% of the content at RTL freeze (specification, Area and floorplan); 1.4's content fills 52.1%; the locked die-area goal of 354,650 um² on its bounding box |
| hn_slice (1.4) | SIGNOFF PASS in the release build |
| mastic_hn (1.4) | SIGNOFF OPEN in the release build on `ir` alone (`tool:` row) |
| project's own checks | pass on the 1.4 layouts, but for the class aims of scan and slice-output hold cells at the top |
| hand-off | `make handoff`: release 1.4's layouts, netlists, SPEF, stand-alone and source constraints, the slice's LEF and Liberty models, IR maps and tables, peak-load activity, with checksums (`doc/integration.rst`, `runs/release_1_4_handoff.sha256`) |

## Targets and results

Figures are release 1.4's, from its release build (`runs/release_1_4.rst`),
unless the source column names another run. 1.3's are in brackets. Setup
and hold figures of paths that start or end at a memory are estimates: they
rest on the kit's typical-only memory view (`doc/integration.rst`, Memory
paths).

| target | specification | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | slack >= 0; at least +25 ps (goal of 1.2, kept) | slice +38.6 ps (+48.1), top +104.4 ps (+146.7), flat +50.3 ps (+83.3); paths to and from memories: slice +60.4 ps, flat +57.0 ps (estimates) | sign-off runs, `make flat-timing`, `make check-sdc` |
| hold at SS and FF | slack >= 0 | slice +7.1 ps (+3.9), top +7.4 ps (+3.2), flat +8.1 ps at FF (+8.1); paths to and from memories: slice +20.0 ps, flat +23.1 ps at FF (estimates) | as above |
| area (goals of 1.2, kept) | slice at most 5,070 um², top at most 5,690 um² | slice 5,069.7 (5,066.8), top 5,220.6 (5,172) | sign-off goals |
| power at the BIST peak (goals of 1.2, kept) | not above 1.1's 39.57 and 332.99 mW | slice 39.561 mW (39.705, missed), top 332.34 mW (333.47, missed) | sign-off goals |
| power at the workload, less the memories' fixed power | 1.2 not above 1.1 (1.1: 5.341 and 58.356 mW) | slice 5.31 mW (5.379), top 57.69 mW (58.18) | `make power-workload` in the release build |
| cell counts | slice hold cells at most 1,200; whole block at most 300,000 after routing; the class aims of `flow/cell_limits_1_3.toml`, which 1.4 keeps | 278; 278,513; the top's scan aim missed (303 of 250) and its slice-output aim (23 of 10) | `make cell-counts` |
| SLVT share of cells | at most 35%; under 3% for the slice, the top and the block | slice 1.30% (2.19%), whole block 1.24% (1.98%), the top's own under 3% | `make checks` |
| static IR drop | 3% per rail at 1.25 times peak; 0.6% slice and 1.8% top of the 2.4% at peak | sign-off: slice 0.296%; top 2.8141% (VDD) at the slice pin nodes (`tool:` row). Own check at 1.25 times: slice 0.46%, top 1.76%, flat 1.97% | sign-off runs, `make check-ir` |
| memory BIST | passes in simulation on the final netlist | passes on the top's netlist with eight copies of the slice's: two runs of 2,568 and 2,566 cycles, `mbist_done` 1 and `mbist_fail` 0 at the end, no unknown | `make check-bist-netlist` |
| outline | fixed at RTL freeze from 52% | 1.0's L of 248,193 um², unchanged; 1.4's synthesis fills 52.1%; bounding box 354,627 um² against the goal of 354,650 | `make check-outline`, sign-off goals |
| mesh and register port budgets | 500 ps and 5 ns in and out | held by the constraints; sdc and slack pass at both levels, and the stand-alone constraints give the same slacks | sign-off runs, `make check-sdc` |
| grant latency, upgrade with no other sharer | at most 13 cycles | 12 cycles on every slice, on the RTL and on the netlists | bench test=latency, `make check-bist-netlist` |
| sustained request rate at the sizing point | 1000 per 1000 cycles | 1000, with at most 29 requests open in a slice | bench test=workload |
| MemCancel wait behind its SnpRespFwded, under the mesh stop's RSP-out obligation | at most 1,024 cycles, in the reuse time of 9,216 (specification, MemCancel wait) | worst 349 cycles with every slice at 31 open requests | bench test=latency (`number_reuse`) |
| coverage | 90% of lines and branches | slice 98.91% and 98.27%, top 99.03% and 97.52% | sign-off runs |
| mutants | at the bars | default draw only: slice 29 of 30 and control 18 of 20; top 27 of 30 and control 16 of 20 | sign-off runs |
| size: slice | estimate 25,000 cells, ceiling 50,000 | 28,151 synthesized, 29,390 placed, 30,582 after routing (taps and fill aside) | `make cell-counts` |
| size: top's own logic | estimate 14,000 cells, ceiling 28,000 | 24,146 synthesized, 30,044 placed, 33,857 after routing | `make cell-counts` |
| size: whole block | about 214,000 cells as placed, 80 memories | 265,164 placed and 278,513 after routing (taps and fill aside), 80 memories | `make cell-counts` |

The top's own logic is over its estimate because 4,055 of its flops are the
SNP and RSP-out egress buffers (`runs/synthesis.rst`).

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs these steps and ends with a line that counts passed and failed steps:

| step | what it checks |
|---|---|
| lock | the limits in `signoff/` equal the locked copies |
| macro-views | the memories' Liberty views without the kit's energy tables, for sign-off |
| bench-mastic_hn, bench-hn_slice | `signoff run --only lock,design,bench,coverage,mutants` with both levels' 1.4 configurations, the EC-4 extra bench among them, beside the other steps |
| synth-hn_slice, synth-mastic_hn | synthesis of both levels |
| place-hn_slice | floorplan, grid, scan swap and stitching, placement of the slice with release 1.4's settings; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| equiv-hn_slice | the placed slice netlist against the RTL |
| early-hn_slice, early-mastic_hn | `signoff run --early` on the placed slice and the synthesized top |
| floorplan-hn_slice, floorplan-check-fails | the floorplan and scan check on the placed slice, and the same check refusing two damaged layouts |
| place-mastic_hn, floorplan-mastic_hn | the top placed on the L outline with the slice's views, and its floorplan check |
| outline, outline-check-fails | both layouts against the outline at 52% of the content at RTL freeze, and the check refusing ten bad inputs |
| own-checks, own-checks-fail | the project's scan shift, four-state reset, reset-crossing, grant-bypass, SLVT, peak-load and netlist BIST checks, and each of them refusing its bad inputs |
| bist-check-fails, slvt-check-fails | the netlist BIST check refusing a slice copy with a broken memory pin, and the SLVT check refusing shares over 3% and bad limits |

`make signoff` runs outside CI. It builds release 1.4 in `build`: both levels
from the RTL to GDS, the slice's views, and the top on them. It then runs the
sign-off command on the slice and the top with their 1.4 configurations, and
the project's steps: the stand-alone constraints and their check against the
sign-off figures (`make check-sdc`), the checks on the final netlists and
the RTL (`make checks`: scan shift, four-state reset, reset crossings, the
grant unit's bypass, SLVT share, peak load, memory BIST and grant latency on
the whole block), the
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

Release 1.3 builds at commit 2b5f372, whose `make signoff` builds it and
whose README gives its figures. Releases 1.0, 1.1 and 1.2 build at commit
e84d5bb, whose `make signoff`
builds 1.2 and whose `make signoff-1.0`, `make signoff-1.1`,
`make eco-layouts` and `make check-top-kept` build and check the earlier
two in `build/r1_0` and `build/r1_1` (that commit's README). Their scripts and
release 1.1's patch stay in `eco/`, outside the build and CI of 1.4.
The self-tests of the checks that need routed layouts are
`make flat-timing-selftest`, `make flat-inputs-selftest`,
`make flat-boundary-selftest`, `make check-sdc-selftest`,
`make activity-selftest`, `make check-ir-selftest`,
`make memory-paths-selftest` and `make cell-counts-selftest` (on release
1.1's layouts against 1.3's limits, with `CELL_SELFTEST_BUILD` and
`CELL_SELFTEST_PLACED` naming the folders of 1.1's and 1.0's builds).
Other targets: `make gds-LEVEL`,
`make picture-route-LEVEL`, `make outline`, `make sim-bench TEST=NAME`
(one bench run, with `PT_DEPTH=N` for a trial depth and `SIM_PLUSARGS` for
the bench's own plusargs), `make slice-feeds`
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
| `tests/grant_bypass_tb.sv` | bench of `make check-grant-bypass`: the grant unit alone, with a bypass request and a payload-port conflict at every credit (`runs/number_reuse_1.rst`) |
| `tests/reset_crossing_tb.sv` | bench of `make check-reset-crossing`: each reset across every clock edge, the flops that see it change taking their old or new value one by one (`runs/reset_crossing_1.rst`) |
| `constraints/` | SDC by level and mode (func, shift, mbist) |
| `flow/` | layout scripts by stage, with each level's settings and those of releases 1.2 to 1.4 beside them, flat timing, the memory-path report and the IR script |
| `tools/` | everything that names the team's tools |
| `eco/` | release 1.1's patch, folded into the mainline, and the make rules of the 1.0 and 1.1 builds, which run at commit e84d5bb |
| `signoff/` | sign-off configurations of releases 1.0 to 1.4 and their workload runs (this commit builds 1.4), locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table, the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `scripts/`, `tests/` | the CI driver and the project's own checks with their self-tests |

## Open work

- `mastic_hn*:ir` (`tool:`): the sign-off command's IR solution at the top
  loads each hardened slice's current at the middle of each of its M6 pins;
  the project's IR check stands in. Tried again in release 1.4's run with the
  same finding (2.8141% and 2.4539%). The top cannot be signed off, nor pass
  a release run, while the row stands.
- `cells:mastic_hn:hold_buffers:scan`: 303 hold cells on the top's scan
  links against the aim of 250 (1.3: 190). The top's chains are stitched as
  in 1.3, and their order was not tried for hold on 1.4's layouts.
- `cells:mastic_hn:hold_buffers:slice_output`: 23 hold cells on the top's
  ends launched by slice outputs against the aim of 10 (1.3: 103). The ways
  of setting the hold margins that 1.2 tried were not tried again.
- The transaction-number reuse time rests on the specification's estimate
  of the MemCancel's wait (about 520 cycles, 537 for a wait that begins in
  the first 17 cycles after link-up, taken as 1,024) and on the bench, whose
  worst wait is 349 cycles. No proof bounds it. The bench's `number_reuse`
  run does not show the picker's wait behind bypasses, which only the grant
  unit's own bench shows (`runs/number_reuse_1.rst`). The bench's mesh stop
  returns its first RSP-out credits one a cycle right after link-up, so no
  run returns them late (`runs/number_reuse_2.rst`), and no check watches
  the mesh stop's credit return at the ports.
- Flit errors: the bench sends RSP-in flits in error of each kind (reserved
  opcode, reserved bit 19, bad check byte) and sound RSP-in flits of all
  eight epochs, but on REQ only a bad check byte. No run sends a REQ flit
  with a reserved opcode or a reserved bit set, and the REQ reserved field
  taken as 87:64 passes every run (`runs/flit_errors_1.rst`).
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
- Mutants: only the default draw ran for 1.4; both levels meet the bars in
  it. Its survivors have no better test yet: in the slice 24, and in the
  control draw 90 and 104 (`replay_bank_busy` with the replay's bank bit
  stuck at 0); at the top 23, 24 and 26, and in the control draw 91, 96, 105
  and 106 (the sign-off runs' notes). Survivor 90, seen since 1.2, can be
  shown at a port and no run reaches it (`runs/mutants_4.rst`).
- Deck draws: both levels ran their default draw only for 1.4 (the top 731
  of its 3,652 windows); the windows that no draw held were not checked.
- The slice's layout meets its area and power goals by 0.3 um² and
  0.009 mW, after five trials of settings (`runs/release_1_4.rst`); the top's
  placement moved with every new set of slice views in those trials.
- The class aims of the cell count were written after the first two 1.2
  layout runs, from `runs/recovery_1.rst`, not before them as planned.
- The EC-4 extra bench cannot tell one replayed write from two with a
  constant count, cuts only writes of `OCCUPANCY` at one reset length and
  clock phase, and repeats about eighty lines of the main bench's clocks and
  DUT hookup.
- The bench's sweep of victims beside held ways, the last phase of `evict`,
  repeats about sixty lines of that run's round of held ways
  (`runs/mutants_3.rst`).
- The equivalence of the slice rests on random cycles at 5 of 20,888
  compare points (the sign-off command's note).
- No limit in `signoff/` was found to misstate the requirements.
