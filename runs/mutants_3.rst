Mutant survivors, run 3: victims beside held ways
=================================================

After ``runs/mutants_2.rst`` three of the slice's survivors could still be
shown at a port, and no run reached them:

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change (from ``mutants/mutants.csv`` and the draw's mutated netlist)
     - when a port shows it
   * - slice ``--seed 1``, 1
     - in the round-robin victim select, the term of way 1 that asks whether
       way 2 is held is stuck at 1 (``rtl/hn_dir_pipe.sv``, ``victim_first``),
       whenever way 2 comes before way 1 from the pointer, so that way 1's
       select drops its own free test and the tests of the ways below 2
     - the pointer at way 2 to 7 and every way from the pointer to way 7 held
       (way 2 may be free when the pointer is at 2): the mutant selects way 1
       beside the true victim
   * - slice ``--seed 2``, 19
     - way 7 is taken as held whenever pending entry 19 holds a way of the set
       looked up (``rtl/hn_pend.sv``, ``held_ways``)
     - entry 19 holding a way of a set whose victim is way 7
   * - slice ``--seed 2``, 14
     - bit 1 of the way that pending entry 30 records is held at 0
       (``rtl/hn_pend.sv``, ``entry_way``; the entry read off the mutated
       netlist)
     - entry 30 holding way 2, 3, 6 or 7 of a set while a miss in it looks up:
       the held way is taken as free

``evict`` draws six random subsets of held ways after a round-robin sweep
with no way held; none of these configurations came up, its holders sat in
the lowest entries, and no way was held from entry 30, since a miss needs a
free entry while the holders are open.

The answer
----------

A new last phase of ``evict``, ``victims_sweep`` (``tb/mastic_hn_tb.sv``,
``tb/README.rst``), fills one more set a slice (sets 100 to 107) with eight
lines of one holder each and misses in it once to find the pointer. Each round then holds some ways of every slice's set
by upgrades whose sharers answer 300 cycles late or by reads forwarded from
the owner, sends one miss a slice, and checks that the one victim is the first
way after the previous victim that no open entry holds, with the snoops of
its eviction:

- Sweep rounds: a slice holds the ``k`` ways from its round-robin pointer on,
  taking an untried ``k`` at its pointer, or else the ``k`` that moves its
  pointer to the one with most untried counts, until every pointer from 0 to 7
  has met every ``k`` from 1 to 7 in some slice. This took ten rounds as a
  run of its own and eleven as the last phase of ``evict``. Every slice copy carries a slice mutant, so the 56 cases
  over eight slices cover each copy.
- Entry round: every slice holds ways 0 to 6, so that way 7 is the victim
  whatever the pointer. Upgrades of other sets are opened first, 0, 6, 12, 18,
  23, 3, 9 and 15 of them by slice, and since the pending table takes its
  lowest free entry, the seven holders then sit in entries 0-6, 6-12, 12-18,
  18-24, 23-29, 3-9, 9-15 and 15-21. Entry 30 holds no way here: a miss still
  needs an entry while the holders are open, which the next round answers.
- Entry-30 round: each slice holds the ways from its pointer to the first way
  whose index has bit 1 set (one to three ways), behind 28 to 30 upgrades of
  other sets opened first, so that the holder of that way, issued last, takes
  entry 30 and fills the table. The miss waits at the intake until the first
  of those upgrades closes, and looks up while the holders are still open.

The sweep took three forms before this one:

- d50a234: the sweep inside ``evict``, ahead of its random rounds. That
  changed the state those rounds start from, and the top's ``--seed 2`` draw
  lost mutant 2 (a forwarded read's acknowledgement on lane 0 to one entry of
  slice 3 never counted), which those rounds had caught on 850f3ca: 25 of 30,
  under the bar (run mut-top-c-s2).
- 8451e62, 1d21c76 and c21a8c0: the sweep as a thirteenth bench run,
  ``victims``, with ``evict`` as on 850f3ca. The command's design check allows
  twelve runs, and every sign-off run of that bench failed it (``fail
  bench/runs: 13 runs (at most 12)``); their bench, coverage and mutant checks
  passed. The failure was read only when the project's CI run (.ci/run on
  c21a8c0) failed its two bench steps on it.
- bf06aec: the sweep as the last phase of ``evict``, after every earlier phase,
  so that their traffic is that of 850f3ca, and twelve runs again.

Checks on the draw netlists
---------------------------

Before the sign-off reruns, the bench of 8451e62 (``victims`` as a run) was built with the sign-off
command's compile line against each draw's mutated netlist (mut-slice-c-s1
and mut-slice-c-s2, the slice layout of the release) and ``victims`` and
``evict`` run with the mutant off and on:

.. code-block:: text

   no mutant      victims  BENCH PASS (note: the held-way sweep took 10 rounds)
                  evict    BENCH PASS
   --seed 1, 1    victims  BENCH FAIL cycle 4175: miss 6 in set 97 of slice 7 with ways 11111100 held evicted 1 lines, from way 2, expected 0
                  evict    BENCH PASS
   --seed 2, 19   victims  BENCH FAIL cycle 6546: miss 10 in set 93 of slice 3 with ways 01111111 held evicted 1 lines, from way 0, expected 7
                  evict    BENCH PASS

The bench of c21a8c0, with the entry-30 round, was built in the same way
against the netlist of mut-slice-e-s2:

.. code-block:: text

   no mutant      victims  BENCH PASS (note: the held-way sweep took 10 rounds)
   --seed 2, 14   victims  BENCH FAIL cycle 7838: eviction of line 0000006d4c5a, whose upgrade still waits for 1 SnpInvalid answers
   --seed 2, 19   victims  BENCH FAIL cycle 6546: miss 10 in set 93 of slice 3 with ways 01111111 held evicted 1 lines, from way 0, expected 7

Sign-off reruns
---------------

Run A. Every draw of both levels was run again with ``victims`` as a run of
its own, on the bench of 8451e62 (the top) and 1d21c76 (the slice, whose
design file lists the bench's runs apart and gained ``victims`` there), six
runs side by side at two or three threads:

.. code-block:: text

   signoff run signoff/mastic_hn.toml -j 2 --only lock,design,bench,coverage,mutants [--seed N] --out build/signoff/mut-top-d-sN
   signoff run signoff/hn_slice.toml  -j 3 --only lock,design,bench,coverage,mutants [--seed N] --out build/signoff/mut-slice-e-sN

In all six the design check failed on the thirteenth run, as above, and the
bench, coverage and mutant checks passed. A first slice rerun on 8451e62
(mut-slice-d-sN) left the slice's design file without ``victims``, so it
repeated the results of ``runs/mutants_2.rst``; it is not counted here.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors (control after the semicolon)
     - bench time (s of 40)
   * - top, default
     - 27 of 30
     - 16 of 20
     - 23, 24, 26; 91, 96, 105, 106
     - 29.7
   * - top, ``--seed 1``
     - 26 of 30
     - 17 of 20
     - 6, 18, 23, 27; 92, 95, 103
     - 29.5
   * - top, ``--seed 2``
     - 26 of 30
     - 18 of 20
     - 0, 10, 23, 25; 104, 105
     - 28.4
   * - slice, default
     - 29 of 30
     - 16 of 20
     - 23; 90, 101, 106, 107
     - 29.9
   * - slice, ``--seed 1``
     - 27 of 30 (was 26)
     - 17 of 20
     - 5, 10, 22; 90, 97, 109
     - 30.5
   * - slice, ``--seed 2``
     - 28 of 30 (was 27)
     - 18 of 20
     - 2, 14; 103, 107
     - 31.2

Coverage is 99.003% of lines and 97.835% of branches at the top and 98.859%
and 98.204% in the slice. The bench time is the command's
``rtl_simulation_s`` of each run, with six runs sharing the machine;
``victims`` itself simulated 8 µs.

In run A, ``victims`` catches slice mutant 1 of ``--seed 1`` and 19 of
``--seed 2``. At the top, where slices are RTL, it was the first run to fail
for nine mutants of ``--seed 2`` that ``evict`` or ``credits`` caught on
850f3ca; the survivors of every top draw are those of 850f3ca. Mutant 14 of
slice ``--seed 2`` survived run A, whose bench had no entry-30 round.

Run B, on the final bench of bf06aec (the sweep as the last phase of
``evict``, twelve runs): the project's CI run (.ci/run in a clean clone,
empty HOME, 19 of 19 steps in 17 min) made the default draws of both levels,
and the slice's ``--seed 1`` and ``--seed 2`` draws ran beside it at three
threads each (``--out build/signoff/mut-slice-g-sN``). Every check of every
run passed, the design check among them:

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors (control after the semicolon)
     - bench time (s of 40)
   * - top, default (CI)
     - 27 of 30
     - 16 of 20
     - 23, 24, 26; 91, 96, 105, 106
     - 33.0
   * - slice, default (CI)
     - 29 of 30
     - 16 of 20
     - 23; 90, 101, 106, 107
     - 29.8
   * - slice, ``--seed 1``
     - 27 of 30
     - 17 of 20
     - 5, 10, 22; 90, 97, 109
     - 32.3
   * - slice, ``--seed 2``
     - 29 of 30
     - 18 of 20
     - 2; 103, 107
     - 33.3

``evict`` now catches slice mutants 1 of ``--seed 1`` and 14 and 19 of
``--seed 2``. Coverage is as in run A at both levels. The top's ``--seed 1``
and ``--seed 2`` draws were not run on bf06aec. On that bench every run but
``evict`` is as on 850f3ca and 8451e62, and ``evict``'s phases before the
sweep are as on 850f3ca, so each mutant that those draws caught on 850f3ca is
caught in the same run and phase; this is reasoning, not a run. Their last
runs give 26 of 30 and 17 of 20 (``--seed 1``) and 26 of 30 and 18 of 20
(``--seed 2``), with the survivors of 850f3ca.

Every other survivor is listed in ``runs/mutants_1.rst`` or
``runs/mutants_2.rst`` with its reason: BIST compares that only a faulty
memory shows, test-mode clock gates, lost resets that any reset longer than
one cycle clears, timing-only changes, the register bridge's reset, the order
of grants among ready entries, and the corrected-way count at steps that no
write can reach.

Open
----

``victims_sweep`` repeats about sixty lines of ``evict``'s round of held ways
(the holding, the late answers and the victim check), so that ``evict``'s
earlier phases stay as on 850f3ca and keep the mutants that its random rounds
catch. Folding both into one task would change no traffic but needs every
draw run again; it was not done.
