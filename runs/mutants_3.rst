Mutant survivors, run 3: victims beside held ways
=================================================

After ``runs/mutants_2.rst`` two of the slice's survivors could still be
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

``evict`` draws six random subsets of held ways after a round-robin sweep
with no way held; neither configuration came up, and its holders sat in the
lowest entries.

The answer
----------

A new bench run, ``victims`` (``tb/mastic_hn_tb.sv``, ``tb/README.rst``),
fills one set a slice with eight lines of one holder each and misses in it
once to find the pointer. Each round then holds some ways of every slice's set
by upgrades whose sharers answer 300 cycles late or by reads forwarded from
the owner, sends one miss a slice, and checks that the one victim is the first
way after the previous victim that no open entry holds, with the snoops of
its eviction:

- Sweep rounds: a slice holds the ``k`` ways from its round-robin pointer on,
  taking an untried ``k`` at its pointer, or else the ``k`` that moves its
  pointer to the one with most untried counts, until every pointer from 0 to 7
  has met every ``k`` from 1 to 7 in some slice. On the bench's first run this
  took ten rounds. Every slice copy carries a slice mutant, so the 56 cases
  over eight slices cover each copy.
- Entry round: every slice holds ways 0 to 6, so that way 7 is the victim
  whatever the pointer. Upgrades of other sets are opened first, 0, 6, 12, 18,
  23, 3, 9 and 15 of them by slice, and since the pending table takes its
  lowest free entry, the seven holders then sit in entries 0-6, 6-12, 12-18,
  18-24, 23-29, 3-9, 9-15 and 15-21. Entry 30 holds no way here: a miss still
  needs an entry while the holders are open.

The sweep was first written into ``evict`` (d50a234), ahead of its random
rounds. That changed the state those rounds start from, and the top's
``--seed 2`` draw then lost mutant 2 (a forwarded read's acknowledgement on
lane 0 to one entry of slice 3 never counted), which ``evict``'s random rounds
had caught on 850f3ca: 25 of 30, under the bar (run mut-top-c-s2). ``evict``
is therefore as on 850f3ca again, and the sweep stands in a run of its own.

Checks on the draw netlists
---------------------------

Before the sign-off reruns, the bench of 8451e62 was built with the sign-off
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

Sign-off reruns
---------------

Every draw of both levels was run again on the bench of 8451e62 (the top)
and 1d21c76 (the slice, whose design file lists the bench's runs apart and
gained ``victims`` there), six runs side by side at two or three threads:

.. code-block:: text

   signoff run signoff/mastic_hn.toml -j 2 --only lock,design,bench,coverage,mutants [--seed N] --out build/signoff/mut-top-d-sN
   signoff run signoff/hn_slice.toml  -j 3 --only lock,design,bench,coverage,mutants [--seed N] --out build/signoff/mut-slice-e-sN

All passed. A first slice rerun on 8451e62 (mut-slice-d-sN) left the slice's
design file without ``victims``, so it repeated the results of
``runs/mutants_2.rst``; it is not counted here.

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
``victims`` itself simulates 8 µs.

``victims`` catches slice mutant 1 of ``--seed 1`` and 19 of ``--seed 2``.
At the top, where slices are RTL, it is now the first run to fail for nine
mutants of ``--seed 2`` that ``evict`` or ``credits`` caught on 850f3ca; the
survivors of every top draw are those of 850f3ca. Every other survivor is
listed in ``runs/mutants_1.rst`` or ``runs/mutants_2.rst`` with its reason:
BIST compares that only a faulty memory shows, test-mode clock gates, lost
resets that any reset longer than one cycle clears, timing-only changes, the
register bridge's reset, the order of grants among ready entries, and the
corrected-way count at steps that no write can reach. Slice mutant 14 of
``--seed 2`` (bit 1 of the way that one pending entry records, held at 0)
stays open as
``runs/mutants_1.rst`` says: its entry is 30 or the eviction entry, and
``victims`` holds no way from entry 30 either.

Open
----

``victims`` repeats about sixty lines of ``evict``'s round of held ways (the
holding, the late answers and the victim check), so that ``evict`` stays as on
850f3ca and keeps the mutants that its random rounds catch. Folding both into
one task would change no run's traffic but needs every draw run again; it was
not done.
