Mutants, run 4: release 1.1's bench on the patched sources
==========================================================

Release 1.1's RTL and bench are those of ``eco/release_1_1.patch`` (the
bench as of e727ccb, unchanged since), applied by ``make eco-source`` to a
copy in ``build/r1_1/src``. Each draw ran with the 1.1 configurations
(``signoff/hn_slice_1_1.toml``, ``signoff/mastic_hn_1_1.toml``), whose bench
and mutant settings are 1.0's, with ``--only
lock,design,bench,coverage,mutants``:

- default draws: the project's CI run on b87d561 (``.ci/run`` in a clean
  clone with an empty HOME, 22 of 22 steps in 800 s, beside the release run),
  and the slice's again in the release run of 90583d1
  (``runs/release_1_1.rst``), with the same survivors;
- ``--seed 1`` and ``--seed 2`` of both levels: the work build of 90583d1,
  four runs side by side at two threads each::

     signoff run signoff/LEVEL_1_1.toml --only lock,design,bench,coverage,mutants --seed N -j 2 --out build/r1_1/signoff/mut-LEVEL-sN

Every check of every run passed, the design check's limit of twelve bench
runs among them.

.. list-table::
   :header-rows: 1

   * - draw
     - all (bar 85%)
     - control (bar 70%)
     - survivors (control after the semicolon)
     - bench time (s of 40)
   * - top, default (CI)
     - 27 of 30
     - 16 of 20
     - 23, 24, 26; 91, 96, 105, 106
     - 28.6
   * - top, ``--seed 1``
     - 26 of 30
     - 17 of 20
     - 6, 18, 23, 27; 92, 95, 103
     - 24.5
   * - top, ``--seed 2``
     - 26 of 30
     - 18 of 20
     - 0, 10, 23, 25; 104, 105
     - 24.3
   * - slice, default (CI and release run)
     - 29 of 30
     - 16 of 20
     - 23; 90, 102, 107, 108
     - 29.6
   * - slice, ``--seed 1``
     - 27 of 30
     - 17 of 20
     - 5, 10, 22; 90, 97, 109
     - 25.4
   * - slice, ``--seed 2``
     - 29 of 30
     - 18 of 20
     - 2; 103, 107
     - 24.7

Coverage is 99.010% of lines and 97.856% of branches at the top and 98.871%
and 98.230% in the slice, in every run. The bench time is the command's
``rtl_simulation_s``. The figures that ``runs/mutants_3.rst`` rested on
reasoning for the top's ``--seed 1`` and ``--seed 2`` draws on the final 1.0
bench (26 of 30 and 17 of 20, 26 of 30 and 18 of 20, with the survivors of
850f3ca) are now those of runs, on the 1.1 bench, whose runs and phases
before the peak-occupancy checks are 1.0's.

The new logic
-------------

The patch adds mutation points in ``hn_slice_regs``, so the draws that reach
that module are new. Every mutant of the new logic that a draw took was
caught:

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change (the command's note)
     - caught by
   * - slice default, 96 (control)
     - ``open_count > occupancy_peak`` inverted as the condition of the
       peak's select, in ``u_regs.occupancy_seen``
     - ``reg_reset``
   * - slice ``--seed 2``, 6
     - ``u_regs.occupancy_peak[0]`` stuck at 1 in the select of
       ``occupancy_seen``
     - ``core_reset``
   * - top ``--seed 1``, 13
     - ``cfg_in_addr[7:0] == OCCUPANCY`` inverted in the write strobe of the
       peak restart, in slice 0
     - ``workload``

The slice's default draw took control mutant 96 in the new logic, and each
control mutant numbered above it in 1.0's draw moved up by one: 1.0's
survivors 101, 106 and 107 are 102, 107 and 108 here, with the same changes.
The other draws took the same survivors as on 1.0's final bench
(``runs/mutants_3.rst``, run A for the top's seeds and run B for the slice's).

Survivors
---------

No survivor is in the new logic. Each survivor's change, read from the
command's note, is one that ``runs/mutants_1.rst`` lists with its reason (the
slice's default draw under 1.0's numbers, as above). Slice 90 and 102 of the
default draw stay open (below); the others are:

- equivalent from the ports: slice 23 of the default draw (``owner_id`` only
  fills the decision payload's ``fwd_target``, which nothing reads), 22 and
  109 of ``--seed 1`` (the corrected-way count at steps that no write can
  reach; the replay address register, whose entry's address is fixed while
  it is used) and 103 of ``--seed 2`` (the payload written again before any
  read); top 24 of the default draw (a credit-return reset value that the
  saturating steering counter absorbs);
- lost resets that any reset longer than one cycle clears: slice 90 of
  ``--seed 1``, top 0 and 10 of ``--seed 2``;
- the register bridge's reset: top 23 of ``--seed 1``, where the core reset
  does not reach the ``reg_clk`` half of the bridge and no difference was
  found at the register port;
- test mode only (a clock gate's test enable held low): slice 10 of
  ``--seed 1``, top 18 of ``--seed 1`` and 23 of ``--seed 2``;
- BIST compares that only a faulty memory shows: slice 2 and 107 of
  ``--seed 2``, top 6 of ``--seed 1``; BIST writes in its read cycles, which
  would only hide a read fault of a real memory: top 106 of the default draw
  and 103 of ``--seed 1``; BIST's settle count, which can only make
  ``mbist_done`` rise up to 15 cycles late: top 23 of the default draw;
- timing only, where a parked request wakes at a later close of its set or
  replays and parks again: slice 107 and 108 of the default draw (1.0's 106
  and 107), 97 of ``--seed 1``; top 26 and 96 of the default draw, 27 and 95
  of ``--seed 1``, 25, 104 and 105 of ``--seed 2``;
- the order of grants among ready entries, which no port rule fixes: slice 5
  of ``--seed 1``;
- the choice of the next free entry, harmless unless that entry is the only
  one left with a second allocation in the next cycle: top 91 and 105 of the
  default draw and 92 of ``--seed 1``.

Open
----

- Slice 90 of the default draw (the wake of one pending entry ignores the
  grant closes of its set) stays open as in ``runs/mutants_1.rst``: the
  bench's held-set layout places the parked miss in entries that miss the
  mutated one.
- Slice 102 of the default draw (a replay to an odd set is not held for a
  write to its bank in cycle 8) needs a wake in the cycle in which a write of
  another set of the same bank is in cycle 8, which no run makes.
- The timing-only survivors are reasoned, not shown: no check counts the
  spurious replays or the extra cycles that they cost.
- The next-free-entry survivors need the last free entry to be the mutated
  one with a second allocation right behind it, which the bench's bursts do
  not make in those slices.
