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

Release 1.0 is commit 961f2c7 (tag `v1.0`). `make signoff` ran from a clean
checkout of it with an empty build folder, and every step passed
(`runs/release_1_0.rst`). The first release candidate, 70a76d2 (tag
`v1.0-rc1`), is recorded in the same file.

- `hn_slice` is signed off: SIGNOFF PASS, and the sign-off command's release
  run (`--release`) of the same slice layout passes too, with every recorded
  figure compared.
- `mastic_hn` is not signed off: SIGNOFF OPEN, with 28 checks passed and IR
  open as the only item, on the `tool:` row of `signoff/pending`. The
  command's IR solution loads each slice copy's current at one node in the
  middle of each of its 29 M6 pins of a net, so its eight worst points (2.81%
  against 1.8%) are the drop along a few microns of one slice pin, which the
  specification counts in the slice's own share, and the lumping lifts one
  top clock buffer beside two of those columns to 1.814%. The project's IR
  check, which loads each of the slice's 1,073 crossings with the top's M7
  straps with its own current, stands in and passes: top 1.71% and 1.78%
  against 2.25%, flat 1.89% and 1.95% against 3%, at 1.25 times the peak. A
  release run of the top cannot pass while that row stands.
- Every project check passes on the release build, flat timing and the slice
  models against flat timing among them (`runs/flat_timing_3.rst`).
- Every draw of the sign-off deck is clean on the release layouts: the
  slice's five draws cover 110 of its 260 windows (`runs/drc_draws_1.rst`),
  and the top's three at least 1,231 of its 3,652 (`runs/drc_draws_2.rst`).
  The windows that no draw held were not checked.

The RTL is frozen at commit 9fa8ef4 (`runs/rtl_freeze.rst`); no change since
has touched it. The bench gained checks and a sweep of victims beside held
ways after the release (`runs/mutants_2.rst`, `runs/mutants_3.rst`); the release build ran
the bench of 961f2c7.

| item | state |
|---|---|
| specification, interface, integration notes, review table | written (`doc/`) |
| protocol models | both pass (`make model`, outside CI) |
| RTL of both levels, testbench and reference model | frozen at 9fa8ef4; twelve runs pass on RTL, and BIST and latency on the final netlists of the whole block |
| outline | L of 823.99 x 430.38 um with a 405.97 x 262.17 um notch, 248,193 um² at 52% (specification, Area and floorplan); the locked die-area goal of 354,650 um² on its bounding box |
| hn_slice | SIGNOFF PASS, and the release run passes (`runs/release_1_0.rst`) |
| mastic_hn | SIGNOFF OPEN: 28 checks pass, IR open as a `tool:` row with the project's IR check standing in |
| project's own checks | scan shift, four-state reset, SLVT share, peak load, BIST on the netlists, activity, stand-alone constraints, flat timing, the slice models against flat, IR at 1.25 times and outline pass in the release build |
| hand-off | `make handoff`: layouts, netlists, SPEF, stand-alone and source constraints, the slice's LEF and Liberty models, IR maps and tables, peak-load activity, with checksums (`doc/integration.rst`); 66 files collected from the release build |

## Targets and results

Figures come from the release build at commit 961f2c7
(`runs/release_1_0.rst`) unless the source column names another run.

| target | specification | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | slack >= 0 | slice +51.1 ps, top +164.7 ps; flat +78.6 ps | sign-off runs, `make check-sdc`, `make flat-timing` |
| hold at SS and FF | slack >= 0 | slice +4.2 ps, top +3.4 ps; flat +5.2 ps at FF, with each port's reference register taken late | as above |
| static IR drop | 3% per rail at 1.25 times peak; 0.6% slice and 1.8% top of the 2.4% at peak | sign-off: slice 0.27%; top 2.81% (VDD) at the slice pin nodes and 1.814% at one clock buffer beside them (`tool:` row). Own check at 1.25 times: slice 0.45%, top 1.78%, flat 1.95% | sign-off runs, `make check-ir` |
| memory BIST | passes in simulation on the final netlist | passes on the top's routed netlist with eight copies of the slice's: two runs of 2,568 and 2,566 cycles, `mbist_done` 1 and `mbist_fail` 0, neither unknown after reset | `make check-bist-netlist` |
| SLVT share of cells | at most 35% | slice 1.95%, whole block 2.16% | `make checks` |
| outline | fixed at RTL freeze from 52% | L of 248,193 um² at 52.0%; bounding box 354,627 um² against the goal of 354,650 | `make check-outline`, sign-off goals |
| mesh port budgets | 500 ps in and out | held by the constraints; sdc and slack pass at both levels, and the stand-alone constraints give the same slacks | sign-off runs, `make check-sdc` |
| register port budgets | 5 ns in and out | as above | sign-off runs, `make check-sdc` |
| grant latency, upgrade with no other sharer | at most 13 cycles | 12 cycles on every slice, on RTL and on the final netlists | bench test=latency, `make check-bist-netlist` |
| sustained request rate at the sizing point | 1000 per 1000 cycles, one-sharer upgrades, 200-cycle snoop round trip | 1000, with at most 29 requests open in a slice; a depth-24 copy reaches 838 | bench test=workload, `runs/throughput_1.rst` |
| peak load for IR | larger of the upgrade storm and BIST | BIST on all slices: 258.6 mW in the memories against 4.6 mW in the storm; each slice 39.6 mW at the BIST peak | `make checks` (peak load), slice sign-off power |
| coverage | 90% of lines and branches | slice 98.9% and 98.2%, top 99.0% and 97.4% | sign-off runs, and CI |
| size: slice | estimate 25,000 cells, ceiling 50,000 | 27,827 synthesized, 30,617 placed, 35,298 after routing (taps and fill aside) | `make cell-counts` |
| size: top's own logic | estimate 14,000 cells, ceiling 28,000 | 24,002 synthesized, 32,516 placed, 41,953 after routing | `make cell-counts` |
| size: whole block | about 214,000 cells as placed, 80 memories | 277,452 placed and 324,337 after routing (taps and fill aside), 80 memories | `make cell-counts` |

The placed count adds the timing repair and the repeaters of placement to the
synthesized cells, and routing adds the clock tree and the hold buffers. Of the
whole block's 324,337 cells after routing, 245,203 are synthesized logic,
33,125 timing repair buffers, 33,079 hold buffers, 7,232 slew, load and wire
repeaters, 4,516 clock tree cells and 1,182 port buffers; 30,872 tap cells
come on top. The top's own logic is over its estimate because 4,055 of its
flops are the SNP and RSP-out egress buffers (`runs/synthesis.rst`).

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
| own-checks, own-checks-fail | the project's scan shift, four-state reset, SLVT, peak-load and netlist BIST checks, and each of them refusing its bad inputs |
| bist-check-fails | the netlist BIST check refusing a slice copy with a broken memory pin |

`make signoff` runs outside CI. It builds both levels from the RTL to GDS and
the slice's views, runs the sign-off command on the slice and then the top,
and then the project's steps: the stand-alone constraints and their check
against the sign-off figures (`make check-sdc`), the checks on the final
netlists (`make checks`: scan shift, four-state reset, SLVT share, peak load,
memory BIST and grant latency on the whole block), the activity of both
peak-load candidates (`make activity`), flat timing (`make flat-timing`), the
top timed with the slice's models against flat (`make flat-boundary`), the IR
check at 1.25 times the peak load with maps of each level and flat
(`make check-ir`), the outline check and the cell counts
(`make cell-counts`). Each step runs even when another has failed, and the
hand-off (`make handoff`, described in `doc/integration.rst`) is collected
last. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`. The
self-tests of the checks that need routed layouts are
`make flat-timing-selftest`, `make flat-boundary-selftest`,
`make check-sdc-selftest`, `make activity-selftest` and
`make check-ir-selftest`. Other targets: `make gds-LEVEL`,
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
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table, the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `scripts/`, `tests/` | the CI driver and the project's own checks with their self-tests |

## Open work

- `mastic_hn:ir` (`tool:`): the sign-off command's IR solution at the top
  loads each hardened slice's current at the middle of each of its M6 pins;
  the project's IR check stands in. A release run of the top cannot pass
  while the row stands. The check was tried again on the release layout and
  reads as before; a further try with the same version of the command wrote
  the same solution to the byte (`runs/release_1_0.rst`).
- The bench's sweep of victims beside held ways, the last phase of `evict`,
  repeats about sixty lines of that run's round of held ways, which keeps the
  earlier phases as they were on 850f3ca (`runs/mutants_3.rst`).
- Mutants: every draw of both levels meets the bars on the bench after the
  release (`runs/mutants_3.rst`): on the final bench (bf06aec) the top's
  default draw catches 27 of 30 and the slice's three 29, 27 and 29; the
  top's `--seed 1` and `--seed 2` draws, last run on 8451e62, catch 26 and
  26, and were not run on bf06aec. The survivors left are timing-only
  changes, BIST compares that only a faulty memory shows, test-mode clock
  gates, lost resets that any reset clears, one register-bridge reset, the
  order of grants among ready entries and the corrected-way count at steps
  that no write can reach.
