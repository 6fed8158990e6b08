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

Release 1.1 adds the peak count of open pending entries to each slice's
`OCCUPANCY` register (bits 21:16; `doc/interface.rst`, section Peak
occupancy), as an ECO on the routed 1.0 slice. 1.0's RTL and layout scripts
are unchanged, so make still builds 1.0's databases; the RTL and bench
change is a patch in `eco/` that make applies to a copy in the release's
build folder, `build/r1_1`. The ECO stage (`flow/6_eco.tcl`) adds 64 cells to
the routed slice and moves, resizes or removes none (fill aside); the top
keeps its 1.0 layout to the byte and takes the ECO'd slice's views and GDS.

The figures below come from `make signoff SIGNOFF_FLAGS="--record -j 6"` in a
clean clone of commit 90583d1 with an empty build folder (8,254 s,
`runs/release_1_1.rst`). Its flat-timing and flat-boundary steps stopped at
an input guard that a kept top could not meet; the guard was mended in
1635912, and those two steps were run again on it in the same build folder
and passed. Every other step passed in that run, and its layouts, netlists,
parasitics, views and GDS files equal to the byte those of a second build of
the same scripts.

Release 1.1 is commit eeeba86. A second `make signoff` in a clean clone of
it with an empty build folder exited 0 after 8,724 s, with every sign-off
figure of both levels equal to the recorded ones (the command's `record`
check, 17 of 17 and 19 of 19) and every project step passing. The commits
after it change documents, records, and the name under which make calls
the equivalence target.

- `hn_slice` 1.1 is signed off: SIGNOFF PASS, with the `[frozen]` check and
  the ECO's goals among its 29 passed checks (cells added 64 of at most 90,
  moved 0, removed 0).
- `mastic_hn` 1.1 is not signed off: SIGNOFF OPEN, with 28 checks passed and
  two items open, both `tool:` rows of `signoff/pending`. `frozen` stops with
  `frozen.start is the final layout itself`, since the top's layout is kept
  whole as the release asks; `make check-top-kept` stands in and passes.
  `ir` reads 2.814% and 2.4551% at the slice copies' M6 pin nodes, as in
  1.0, and the project's IR check stands in and passes: top 1.713% and
  1.779% against 2.25%, flat 1.893% and 1.951% against 3%, at 1.25 times the
  peak. A release run of the top cannot pass while those rows stand.
- Every project check passes on the ECO'd layouts: stand-alone constraints,
  scan shift through both slice chains with the new flops in one, the
  four-state reset, BIST and grant latency on the whole ECO'd netlist, flat
  timing, the slice's models against flat, IR at 1.25 times the peak, the
  outline, and the top's kept layout.
- Mutants on the 1.1 bench meet the bars in every draw of both levels
  (`runs/mutants_4.rst`): top 27, 26 and 26 of 30; slice 29, 27 and 29.
- CI (`.ci/run` on 0c72b91 in a clean clone with an empty HOME): 22 of 22
  steps in 764 s, beside the confirming run.
- The rebuilt 1.0 slice and top DEFs and top netlist have the hashes of
  `runs/release_1_0.rst`.

Release 1.0 is commit 961f2c7 (`runs/release_1_0.rst`); its first candidate
was 70a76d2. The repository names its releases by commit and holds no tags.
`make signoff-1.0` still builds and signs off 1.0 alone.

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`); release 1.1's change and its review (rows EC-1 to EC-9) included |
| protocol models | both pass (`make model`, outside CI) |
| RTL of both levels, testbench and reference model | 1.0's frozen at 9fa8ef4; release 1.1's change is `eco/release_1_1.patch`, and its twelve runs pass on the patched RTL and on the netlists |
| outline | L of 823.99 x 430.38 um with a 405.97 x 262.17 um notch, 248,193 um² at 52% (specification, Area and floorplan); the locked die-area goal of 354,650 um² on its bounding box |
| hn_slice (1.1) | SIGNOFF PASS, `[frozen]` against the routed 1.0 slice included (`runs/release_1_1.rst`) |
| mastic_hn (1.1) | SIGNOFF OPEN: 28 checks pass; `frozen` and `ir` open as `tool:` rows, with `make check-top-kept` and the project's IR check standing in |
| project's own checks | scan shift, four-state reset, SLVT share, peak load, BIST and latency on the netlists, activity, stand-alone constraints, flat timing, the slice models against flat, IR at 1.25 times, outline and the top's kept layout pass in the release build |
| hand-off | `make handoff`: release 1.1's layouts, netlists, SPEF, stand-alone and source constraints, the slice's LEF and Liberty models, IR maps and tables, peak-load activity, with checksums (`doc/integration.rst`); 66 files from the release build (`runs/release_1_1_handoff.sha256`); `make handoff-1.0` collects 1.0's |

## Targets and results

Figures are release 1.1's, from the release build of 90583d1
(`runs/release_1_1.rst`; flat timing and the models against flat from the
rerun of those steps on 1635912 in the same build folder), unless the source
column names another run.

| target | specification | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | slack >= 0 | slice +44.7 ps (1.0: +51.1), top +150.8 ps (+164.7); flat +78.6 ps | sign-off runs, `make check-sdc`, `make flat-timing` |
| hold at SS and FF | slack >= 0 | slice +4.18 ps, top +3.36 ps; flat +5.1 ps at FF, with each port's reference register taken late | as above |
| static IR drop | 3% per rail at 1.25 times peak; 0.6% slice and 1.8% top of the 2.4% at peak | sign-off: slice 0.27% (VSS); top 2.814% (VDD) at the slice pin nodes and 1.814% at one clock buffer beside them (`tool:` row). Own check at 1.25 times: slice 0.45%, top 1.78%, flat 1.95% | sign-off runs, `make check-ir` |
| memory BIST | passes in simulation on the final netlist | passes on the top's netlist with eight copies of the ECO'd slice's: two runs of 2,568 and 2,566 cycles, `mbist_done` 1 and `mbist_fail` 0, neither unknown after reset | `make check-bist-netlist` |
| SLVT share of cells | at most 35% | slice 1.95%, whole block 2.16% | `make checks` |
| outline | fixed at RTL freeze from 52% | 1.0's L of 248,193 um², unchanged; the patched reference synthesis fills 52.1%; bounding box 354,627 um² against the goal of 354,650 | `make check-outline`, sign-off goals |
| mesh port budgets | 500 ps in and out | held by the constraints; sdc and slack pass at both levels, and the stand-alone constraints give the same slacks | sign-off runs, `make check-sdc` |
| register port budgets | 5 ns in and out | as above | sign-off runs, `make check-sdc` |
| grant latency, upgrade with no other sharer | at most 13 cycles | 12 cycles on every slice, on the patched RTL and on the ECO'd netlists | bench test=latency, `make check-bist-netlist` |
| sustained request rate at the sizing point | 1000 per 1000 cycles, one-sharer upgrades, 200-cycle snoop round trip | 1000, with at most 29 requests open in a slice; a depth-24 copy of 1.0 reaches 838 | bench test=workload, `runs/throughput_1.rst` |
| peak load for IR | larger of the upgrade storm and BIST | BIST on all slices: 258.6 mW in the memories; each slice 39.57 mW at the BIST peak | `make checks` (peak load), slice sign-off power |
| coverage | 90% of lines and branches | slice 98.87% and 98.23%, top 99.01% and 97.86% | sign-off runs, and CI |
| ECO of release 1.1 | 1.0 cells neither moved nor removed (fill aside); cells added at most the figure set before the first run (90) | 64 added, 0 moved, 0 removed, 0 resized, 135 nets rerouted | slice sign-off `frozen` and goals |
| size: slice | estimate 25,000 cells, ceiling 50,000 | 1.0's 27,827 synthesized and 30,617 placed; 35,362 after routing and the ECO (taps and fill aside) | `make cell-counts` |
| size: top's own logic | estimate 14,000 cells, ceiling 28,000 | 24,002 synthesized, 32,516 placed, 41,953 after routing | `make cell-counts` |
| size: whole block | about 214,000 cells as placed, 80 memories | 277,452 placed and 324,849 after routing and the ECO (taps and fill aside), 80 memories | `make cell-counts` |

The placed count adds the timing repair and the repeaters of placement to the
synthesized cells, and routing adds the clock tree and the hold buffers. Of the
whole block's 324,849 cells after routing, 245,251 are synthesized logic,
33,125 timing repair buffers, 33,087 hold buffers, 7,232 slew, load and wire
repeaters, 4,516 clock tree cells, 1,182 port buffers and 456 drawn by the
ECO (57 in each slice); 30,872 tap cells come on top. The six peak flops of
each slice carry synthesized names and count as synthesized logic. The top's
own logic is over its estimate because 4,055 of its flops are the SNP and
RSP-out egress buffers (`runs/synthesis.rst`).

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs these steps and ends with a line that counts passed and failed steps:

| step | what it checks |
|---|---|
| lock | the limits in `signoff/` equal the locked copies |
| macro-views | the memories' Liberty views without the kit's energy tables, for sign-off |
| eco-source | the patched copy of release 1.1's sources in `build/r1_1/src`, and the memories' views of that build folder |
| bench-mastic_hn, bench-hn_slice | `signoff run --only lock,design,bench,coverage,mutants` with both levels' 1.1 configurations, on the patched copy, beside the other steps |
| synth-hn_slice, synth-mastic_hn | synthesis of both levels |
| place-hn_slice | floorplan, grid, scan swap and stitching, placement of the slice; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| equiv-hn_slice | the placed slice netlist against the RTL |
| early-hn_slice, early-mastic_hn | `signoff run --early` on the placed slice and the synthesized top |
| floorplan-hn_slice, floorplan-check-fails | the floorplan and scan check on the placed slice, and the same check refusing two damaged layouts |
| place-mastic_hn, floorplan-mastic_hn | the top placed on the L outline with the slice's views, and its floorplan check |
| outline, outline-check-fails | both layouts against the outline at 52%, and the check refusing ten bad inputs |
| own-checks, own-checks-fail | the project's scan shift, four-state reset, SLVT, peak-load and netlist BIST checks, and each of them refusing its bad inputs |
| bist-check-fails | the netlist BIST check refusing a slice copy with a broken memory pin |
| eco-synth, eco-equiv | synthesis of the patched slice, the reference netlist of the ECO, and its equivalence with the patched RTL |

CI builds and places 1.0's RTL, which release 1.1 leaves unchanged, and
runs the bench and mutants of 1.1.

`make signoff` runs outside CI. It builds both levels of 1.0 from the RTL to
GDS and the slice's views, runs release 1.1's ECO on the routed slice
(`make eco-layouts`), writes the ECO'd slice's GDS and views and the top's
GDS with them, and then works in `build/r1_1`: it runs the sign-off command
on the slice and then the top with their 1.1 configurations, and the
project's steps: the stand-alone constraints and their check
against the sign-off figures (`make check-sdc`), the checks on the final
netlists (`make checks`: scan shift, four-state reset, SLVT share, peak load,
memory BIST and grant latency on the whole block), the activity of both
peak-load candidates (`make activity`), flat timing (`make flat-timing`), the
top timed with the slice's models against flat (`make flat-boundary`), the IR
check at 1.25 times the peak load with maps of each level and flat
(`make check-ir`), the outline check and the cell counts
(`make cell-counts`), and the check that the top's layout is 1.0's to the
byte (`check-top-kept`). Each step runs even when another has failed, and the
hand-off (`make handoff`, described in `doc/integration.rst`) is collected
last. `make signoff-1.0` and `make handoff-1.0` do the same for 1.0 alone in
`build`. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`. The
self-tests of the checks that need routed layouts are
`make flat-timing-selftest`, `make flat-inputs-selftest`,
`make flat-boundary-selftest`, `make check-sdc-selftest`,
`make activity-selftest`, `make check-ir-selftest` and
`make check-top-kept-selftest`. These run on 1.0's build, but for the last;
`make ECO_BASE=build BUILD=build/r1_1 flat-inputs-selftest` runs the flat
input guard's self-test on release 1.1's build, where it refuses a kept top
that differs from 1.0's.
Other targets: `make eco-picture` (`doc/images/hn_slice_eco.png`), `make gds-LEVEL`,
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
| `constraints/` | SDC by level and mode (func, shift, mbist) |
| `flow/` | layout scripts by stage, flat timing and the IR script |
| `tools/` | everything that names the team's tools |
| `eco/` | release 1.1's RTL and bench patch and the make rules of its ECO build |
| `signoff/` | sign-off configuration of 1.0 and 1.1, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table, the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `scripts/`, `tests/` | the CI driver and the project's own checks with their self-tests |

## Open work

- `mastic_hn*:ir` (`tool:`): the sign-off command's IR solution at the top
  loads each hardened slice's current at the middle of each of its M6 pins;
  the project's IR check stands in. Tried again in release 1.1's run with
  the same figures as 1.0's (`runs/release_1_1.rst`). A release run of the
  top cannot pass while the row stands.
- `mastic_hn_1_1:frozen` (`tool:`): the frozen check errs when the final
  layout is its start, which is what release 1.1 asks of the top;
  `make check-top-kept` stands in (byte equality of DEF, netlist and SPEF
  with 1.0's, and a self-test that refuses a moved component and a missing
  file). Tried again in the release run, with the same error.
- Mutant survivors: every draw meets the bars (`runs/mutants_4.rst`). Two
  survivors of the slice's default draw can be shown at a port and no run
  reaches them: a wake that ignores the grant closes of its set in one entry
  that the held-set layout misses (90), and a replay to an odd set that is not
  held for a write of its bank in cycle 8 (102). The timing-only survivors
  are reasoned, not shown.
- The register bridge's own reset replays a write that it cut (review row
  EC-4 in `doc/design_review.rst`); the bench's `reg_reset` run cuts a read,
  and the replay of a cut write to `OCCUPANCY` is not tested.
- The scan chains of the slice differ in length by five flops (3,215 and
  3,210), against the flow's own balance of at most one, kept so that only
  one chain's order changes (review row EC-1).
- The bench's sweep of victims beside held ways, the last phase of `evict`,
  repeats about sixty lines of that run's round of held ways, which keeps the
  earlier phases as they were on 850f3ca (`runs/mutants_3.rst`).
- The hand-off's two activity files hold the absolute path of the build in
  their header, so a build in another folder gives them other checksums
  (the confirming run matched 64 of the 66 files of
  `runs/release_1_1_handoff.sha256`; `runs/release_1_1.rst`).
- Deck draws: the ECO'd slice passes three draws that held 93 of its 260
  windows (`runs/drc_draws_3.rst`); the top with it had only its sign-off
  run's default draw (731 of 3,652 windows). The windows that no draw held
  were not checked.
