Throughput at the pending table's sizing point, run 1
=====================================================

The workload run of the testbench now measures the rate that sizes the
pending table. In its window every request is a CleanUnique that invalidates
exactly one other sharer, one request a cycle with the slices in turn, and
every snoop is answered 200 cycles after it leaves the block. Both sharers of
each line read it before the window, and that set-up is not counted. At the
committed depth of 32 the block takes 1000 requests per 1000 cycles. A copy at
depth 24 falls to 838, so the run now reaches the sizing point that the
specification derives (Derivations, Pending-table depth). No change to the RTL
was needed.

The earlier workload mixed two ReadShared requests with each upgrade. The
reads close in about 23 cycles, so a slice held about a dozen requests open
and depth 24 passed at 1000 as well (Synthesis, run 1, Pending-table depth).

Runs
----

The figures of the committed design come from the sign-off bench of commit
7060fd6 at both levels, run with the bench in the sign-off's own simulator:

.. code-block:: text

   signoff run signoff/mastic_hn.toml --only lock,design,bench --record --out build/signoff/bench-top-record
   signoff run signoff/hn_slice.toml --only lock,design,bench --record --out build/signoff/bench-slice-record

Every one of the eleven runs passed at both levels:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 132 s
   figures: bench_grant_latency_cycles=12 bench_req_per_kcycle=1000 bench_pending_peak_entries=29
   PASS  bench        14 of 14 items passed, 134 s
   figures: bench_grant_latency_cycles=12 bench_req_per_kcycle=1000 bench_pending_peak_entries=29

The trial depths ran in the project's simulator at the same commit, with
``make sim-bench PT_DEPTH=N`` (Tools, Content stamps), which overrides the
depth of all eight slice copies at elaboration and leaves the RTL as
committed:

.. code-block:: text

   PT_DEPTH=32  workload: 4500 upgrades, 4000 in the 4000-cycle window, snoop round trip 200 to 200 cycles
                FIGURE req_per_kcycle 1000
                FIGURE pending_peak_entries 29
   PT_DEPTH=24  workload: 3842 upgrades, 3352 in the 4000-cycle window, snoop round trip 200 to 200 cycles
                FIGURE req_per_kcycle 838
                FIGURE pending_peak_entries 32

.. list-table::
   :header-rows: 1

   * - workload run
     - commit
     - ``PT_DEPTH``
     - requests per 1000 cycles
     - most requests open in a slice
     - mean CleanUnique latency (cycles)
   * - two reads to one upgrade (before)
     - f960379
     - 32
     - 1000
     - 13
     - 225
   * - two reads to one upgrade (before)
     - f960379
     - 24
     - 1000
     - 13
     - 225
   * - one-sharer upgrades only
     - 7060fd6
     - 32
     - 1000
     - 29
     - 229
   * - one-sharer upgrades only
     - 7060fd6
     - 28
     - 995
     - 36 (run fails)
     - not printed
   * - one-sharer upgrades only
     - 7060fd6
     - 24
     - 838
     - 32
     - 299

The open requests are counted at the ports, as REQ flits taken less RSP-out
grants naming the slice, so the count also holds requests waiting in the
intake and grants on their way out. The before rows were measured with a copy
of the old bench to which only this count was added, which is not committed.
The mean latency runs from the bench's issue of the request to its Comp, and
a failed run stops before it is printed.

At depth 32 an upgrade stays open for about 229 cycles, of which 200 are the
snoop round trip, so a slice holds about 29 requests at one request in eight
cycles, within the 31 usable entries. At 24 the 23 usable entries fill, the
intake behind them fills, and the adapter then holds REQ for every slice. At
28 the 27 usable entries fall just short and the intake fills as well, so the
count rises to 36 and the run fails on its bound of 32. That bound is seen to
fail with ``make sim-bench PT_DEPTH=28``. Two copies of the bench, not
committed, showed the other new checks failing: an answer delay one cycle
short gave a round trip of 199 cycles, and a partner in another cluster and
position made an upgrade snoop three cores.

Bench time
----------

The sign-off counts 12.8 s of simulation for the top's eleven runs and 12.0 s
for the slice's, against its limit of 40 s, and 12.0 s for the top at commit
f960379. The workload run took 2.9 s of the 12.8 (1.8 s before). The wall
times of the top's runs summed to 30.0 s on a loaded machine and to 21.9 s in
an earlier run of the same bench.

The figure ``bench_pending_peak_entries`` is new, so it was recorded in
``runs/signoff.csv`` for both levels. The gate-level, coverage and mutant
runs were not repeated with the new workload, and the depth-24 and depth-28
copies ran only in the project's simulator, not in the sign-off's.
