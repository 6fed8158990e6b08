Mutant survivors of the top's draws, run 2
==========================================

After run 1 the top's default draw met both bars, and its draws at ``--seed
1`` and ``--seed 2`` caught 24 and 21 of 30 mutants against a bar of 26. This
run answers the survivors of those two draws that a port can show, with
stronger checks and new phases in the bench. The RTL and the draws are
unchanged. Each new check follows the documents "Mastic-HN specification" and
"Mastic-HN interface", and none was written from the RTL.

Bench changes
-------------

The bench changes are in two commits, b5b44ef and 850f3ca. The first made the
changes below, and the second added the eviction checks at the end of this
section after the draw at ``--seed 1`` lost one mutant on b5b44ef.

* Hazards. A read of a line is held at the intake head while a live hazard
  entry matches it, and the entry is released by WriteDone (specification,
  section "Pipeline"). The bench now fails on any grant other than WbGo or
  WbCancel for a line whose WriteBack was given WbGo and whose WriteDone has
  not yet been sent. ``conflicts`` runs eight rounds in which each slice holds
  eight live WriteBacks and a read of each line queues behind them. The writes
  are acknowledged in the order of the reads, so each read reaches the head
  with its own entry live, and round ``r`` puts entry (p + r) mod 8 at queue
  position ``p``, so every slot carries a read against every entry. Seven
  further passes hold the head on a live entry and queue a WriteBack, another
  read and a read of the WriteBack's line behind it, then a second WriteBack
  with a read of its line right behind it. Each pass moves the queue pointers
  on by five slots.
* Credit overflow. ``credits`` ends by returning one SNP credit and then one
  RSP-out credit beyond the 15 that the counters hold. ``ERR_STATUS.credit``
  must be clear before, set after the credit and still set 300 cycles later
  and after a write of the flit bit, and clear after a write of its own bit,
  with ``err_irq`` following it (interface, sections "Credits and link-up" and
  "Register port").
* Two uncorrectable ways. ``ecc`` damages ways 2s + 1 and 2s + 2 (mod 8) of
  the full set of slice ``s`` with two-bit errors, each written by a new
  sharer's read, so the two damaged entries stand in neighbouring words. A
  third sharer's Evict meets both in one lookup, which must count two and log
  the lower way with its syndrome.
* Snoop picker. ``storm`` fills entries 0 to 30 of every slice with upgrades
  whose one sharer answers 40 cycles sooner an entry, so the entries close
  from 30 down, while 31 more upgrades wait at the intake and take each entry
  as it closes. The picker's pointer then stands above every request, and it
  wraps onto entries 30 down to 0 in turn. The tags of these lines are all ones
  except in their low bits, so every pending entry of every slice holds an
  address with its high bits set.
* Victims beside held ways. ``evict`` makes six more misses in the full shared
  set of each slice with a random subset of its ways held, by an upgrade whose
  sharer answers late or by a read forwarded from a dirty owner whose write is
  slow. The victim must be the first way after the previous victim that no
  open entry holds (specification, section "Eviction and parking"). This
  was meant for mutant 1 of the slice's ``--seed 1`` draw, but it does not
  catch that mutant (see "Still open").
* Evictions (850f3ca). A request for a line whose eviction is open matches the
  reserved entry and is held until the eviction closes, which needs every
  answer (specification, sections "Pipeline" and "Eviction and parking"). The
  bench now fails on a grant for a line, to a request sent after the line's
  eviction began, while an answer to that eviction is still outside the block,
  and on an eviction of a line whose upgrade still waits for SnpInvalid
  answers. In the last of the misses beside held ways a new core reads each
  victim as soon as its eviction is seen. This answers mutant 0 of ``--seed
  1``, whose eviction entry in slice 6 replays at once when its victim has
  holders. Run 1's bench caught it only through the random traffic at the end
  of ``evict``, and b5b44ef lost it because the added misses moved that
  traffic.
* Run 1's check that no line of the held set is evicted before its upgrade is
  granted raced with a grant still on its way out. A clean run of a draft of
  850f3ca, whose extra reads moved the timing of that test, saw a
  SnpEvictOwner leave one cycle before the grant of the upgrade that made its
  target the owner, which the interface allows. The check on SnpInvalid
  answers above replaces it.

Survivors answered
------------------

Every survivor below was first run against the bench of b5b44ef, built from
its draw's own mutated netlist with the sign-off command's compile line, in the
order of ``design.json`` until a run failed, and then caught in the sign-off
runs listed under "Runs". Mutant 0 of ``--seed 1`` was caught by run 1's bench
and is listed because b5b44ef lost it.

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - caught by
   * - top ``--seed 1``, 0
     - slice 6's eviction entry replays at once when its victim has holders, and snoops only when it has none
     - ``evict`` on 850f3ca: a MemGo for the victim, to a read sent after its eviction began, with one answer to the eviction still outside the block
   * - top ``--seed 1``, 3
     - ``ERR_STATUS.credit`` never set
     - ``credits``: ``err_irq is 0 after an extra SNP credit``
   * - top ``--seed 1``, 28
     - slice 4's hazard compare at the intake misses one entry
     - ``conflicts``: a MemGo before the WriteDone of the line's WriteBack was sent
   * - top ``--seed 1``, 102 (control)
     - slice 6's queued requests take a reservation only when none is made
     - ``conflicts``, as 28
   * - top ``--seed 1``, 106 (control)
     - slice 0's queue slot 6 never takes the reservation of hazard entry 1
     - ``conflicts``, as 28 (from the passes that move the queue pointers)
   * - top ``--seed 2``, 1
     - the first-uncorrectable select of slice 1 ignores way 3 when way 4 is uncorrectable
     - ``ecc``: ``ECC_LOG of slice 1 after two uncorrectable ways`` reads ``0003fe25``, expected ``0003f625``
   * - top ``--seed 2``, 5
     - slice 3's stored hazard bit 6 of queue slot 2 inverted on its way to the head
     - ``conflicts``, as 28
   * - top ``--seed 2``, 9
     - ``ERR_STATUS.credit`` not held after an overflow
     - ``credits``, as 3
   * - top ``--seed 2``, 14
     - slice 7's snoop picker reports entry 20 when it wraps onto entry 16
     - ``storm``: ``core 42 snooped twice for one upgrade``
   * - top ``--seed 2``, 27
     - bit 26 of the address in entry 9 of slice 4 held at 0
     - ``storm``: ``SnpInvalid ... for line 3ffffbf76935, which no core is upgrading``

Mutants 8 and 25 of ``--seed 1`` and 100 of its control draw, which run 1
answered with its own bench changes, are caught in mut-top-s1 as well.

Runs
----

Every run was made in this worktree with its own ``--out`` folder, two at a
time with ``-j 2``. The top's draws at ``--seed 1`` and ``--seed 2`` were

.. code-block:: text

   signoff run signoff/mastic_hn.toml -j 2 --only design,bench,coverage,mutants --seed N --out build/signoff/mut-top-sN

and the default draws of the top and the slice

.. code-block:: text

   signoff run signoff/mastic_hn.toml -j 2 --only lock,design,bench,coverage,mutants --out build/signoff/mut-top-s0
   signoff run signoff/hn_slice.toml -j 2 --only lock,design,bench,coverage,mutants --out build/signoff/mut-slice-s0

The first four runs are of b5b44ef. The draw at ``--seed 1`` lost mutant 0
there, and the two draws and the top's default draw were run again on 850f3ca
with ``-b`` added to the folder names. The bench of a mutant step is compiled
from the working tree when the step begins, and no bench file changed while a
step that uses it was compiling. Every design, bench and coverage step passed.

.. list-table:: Caught mutants (run 1's figures are its survivors rerun, as its record explains)
   :header-rows: 1

   * - level, draw
     - run 1, all
     - run 1, control
     - b5b44ef, all
     - b5b44ef, control
     - 850f3ca, all
     - 850f3ca, control
   * - top, ``--seed 1``
     - 24 of 30
     - 15 of 20
     - 25 of 30
     - 17 of 20
     - 26 of 30
     - 17 of 20
   * - top, ``--seed 2``
     - 21 of 30
     - 18 of 20
     - 26 of 30
     - 18 of 20
     - 26 of 30
     - 18 of 20
   * - top, default
     - 27 of 30
     - 15 of 20
     - 27 of 30
     - 16 of 20 (1 proved equivalent and redrawn)
     - 27 of 30
     - 16 of 20 (1 proved equivalent and redrawn)
   * - slice, default
     - 29 of 30
     - 16 of 20
     - 29 of 30
     - 16 of 20 (1 proved equivalent, 1 set aside)
     - not run
     - not run

The mutant steps as the runs printed them:

.. code-block:: text

   mut-top-s1    FAIL  mutants  1 of 2 items passed, 2219 s
                 fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   mut-top-s2    PASS  mutants  2 of 2 items passed, 1966 s
   mut-top-s0    PASS  mutants  2 of 2 items passed, 2382 s
   mut-slice-s0  PASS  mutants  2 of 2 items passed, 1167 s
   mut-top-s1-b  PASS  mutants  2 of 2 items passed, 2262 s
                 all: 86.667 % (at least 85), 26 of 30 caught; control: 85 % (at least 70), 17 of 20 caught
   mut-top-s2-b  PASS  mutants  2 of 2 items passed, 2084 s
                 all: 86.667 % (at least 85), 26 of 30 caught; control: 90 % (at least 70), 18 of 20 caught
   mut-top-s0-b  PASS  mutants  2 of 2 items passed, 2410 s
                 all: 90 % (at least 85), 27 of 30 caught; control: 80 % (at least 70), 16 of 20 caught

Both draws that were below the bar now meet it on 850f3ca. Their survivors
there are 6, 18, 23 and 27, and 92, 95 and 103 of the control draw, for
``--seed 1``, and 0, 10, 23 and 25, and 104 and 105 of the control draw, for
``--seed 2``, all listed under "Still open". Coverage of the top on 850f3ca is
99.003 % of lines and 97.835 % of branches, as on b5b44ef.

The top's default draw now also catches control mutant 94 of run 1 (a queued
request of slice 3 that rewrites its hazard bit of the free entry in every
cycle), in ``conflicts``. Its survivors on both commits are 23, 24 and 26, and
91, 96, 105 and 106 of the control draw, all open in run 1 for the reasons
given there. The slice's default draw, run on b5b44ef only, keeps the survivors
of run 1 (23, and 90, 101, 106 and 107 of the control draw).

Before the reruns, 850f3ca was checked against the netlists of the two draws
of mut-top-s1 and mut-top-s2, built with the sign-off command's compile line
and run in the order of ``design.json`` until a run failed. With no mutant every
run passes. Of ``--seed 1``, mutants 0, 3, 7, 12, 17, 20, 25, 26, 28, 102 and
106 are caught, which are the survivors answered here and every mutant that
``evict`` caught on b5b44ef. Of ``--seed 2``, mutants 1, 2, 5, 9, 14, 27, 29, 90,
96, 98 and 103 are caught, likewise.


Still open
----------

The survivors of the two draws that stay open fall into the groups of run 1:
faulty memories, test mode, timing only, and lost resets that any reset of
more than one cycle hides, with one bridge reset for which no difference was
found at the ports. The victim-select mutant of the slice's ``--seed 1`` draw,
listed last but one, is the one that a port can show and this run did not
reach; the bench's ``victims`` run now catches it (``runs/mutants_3.rst``).

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - reason
   * - ``--seed 1``, 6
     - slice 4's BIST all-one compare ignores read bit 787
     - a BIST compare differs only on a faulty macro, and no port can make one
   * - ``--seed 1``, 18; ``--seed 2``, 23
     - the scan enable of one clock gate (slice 2, slice 4) held low
     - differs only with ``test_mode`` or ``scan_en`` high, where the gated registers load every cycle
   * - ``--seed 1``, 23
     - the core reset never reaches the ``reg_clk`` half of the register bridge
     - an access cut by a core reset is restarted by the core half, which still sees the request raised, and completes as the interface requires; no difference was found at the register port
   * - ``--seed 1``, 27
     - slice 7's parked entries wake in every cycle
     - timing only: a parked request replays more often and parks again
   * - ``--seed 1``, 92 (control)
     - slice 2 never takes one entry as the next free entry after an allocation
     - at most a one-cycle hold at the intake, when that entry is the only one left and a second request follows at once
   * - ``--seed 1``, 95 (control); ``--seed 2``, 25, and 104 and 105 (control)
     - a decision that misses a close of its set, or an eviction close seen in every cycle
     - timing only: a parked request wakes at the next close, or replays and parks again
   * - ``--seed 1``, 103 (control)
     - slice 1's BIST writes in its read cycles as well
     - the macro model returns the old word on a write and the next cycle writes the same value, so BIST passes in the same time; only a read fault of a real macro would differ
   * - slice ``--seed 1``, 1 (run 1)
     - one term of the round-robin victim select ignores whether an earlier way is held
     - the victim changes only when the pointer, one pair of free ways and the held ways between them line up; the six random subsets of slice 0 did not produce it (run of the slice's draw netlist from run 1 on b5b44ef, ``evict`` passes). A sweep of every pair of free ways at the pointer needs 56 misses in one slice, about 25,000 cycles, and was not added
   * - ``--seed 2``, 0 and 10
     - slice 6's ``snp_valid`` and slice 3's grant ``read_valid`` lose their reset
     - their inputs need a credit, and the credit counters are reset, so any reset longer than one cycle clears them


Bench time
----------

The times are those of the bench step of the top's default-draw runs, and for
run 1 of the slice's, on a machine shared with other work. The runs of
850f3ca shared it with two other sign-off runs, and ``workload``, which the
bench changes did not touch, took 2.2 to 3.2 s over these runs, so the totals
differ by a few seconds from load alone. Against the release build's bench
(70a76d2), ``conflicts`` grew from 17 to 31 µs of simulated time with the
hazard rounds and the queued WriteBacks, ``storm`` from 4 to 9 µs with the
picker phase and ``ecc`` from 26 to 31 µs with the two uncorrectable ways. The bench step of mut-top-s1-b
(850f3ca) took 31.8 s in all, the most of any run here, under the limit of 40 s.

.. list-table:: Wall time of each run in the bench step, in seconds
   :header-rows: 1

   * - run
     - run 1 (3b46003, slice)
     - b5b44ef (mut-top-s0)
     - 850f3ca (mut-top-s0-b)
   * - ``latency``
     - 0.12
     - 0.12
     - 0.08
   * - ``workload``
     - 1.39
     - 3.16
     - 3.12
   * - ``storm``
     - 0.56
     - 1.35
     - 1.25
   * - ``conflicts``
     - 2.24
     - 2.61
     - 4.31
   * - ``evict``
     - 1.46
     - 1.66
     - 2.12
   * - ``races``
     - 2.37
     - 2.01
     - 2.55
   * - ``ecc``
     - 3.03
     - 3.64
     - 4.18
   * - ``ecc_sweep``
     - 7.51
     - 8.31
     - 8.72
   * - ``core_reset``
     - 1.17
     - 1.29
     - 1.01
   * - ``reg_reset``
     - 0.36
     - 0.24
     - 0.43
   * - ``mbist``
     - 1.18
     - 1.24
     - 1.24
   * - ``credits``
     - 0.86
     - 0.88
     - 0.84
   * - all runs
     - 22.3
     - 26.5
     - 29.9

The slice's extra draws on the new bench
----------------------------------------

The slice's draws at ``--seed 1`` and ``--seed 2`` had last run on the bench
of run 1. They were run again on the bench of 850f3ca, from commit 3672926,
with ``signoff run signoff/hn_slice.toml -j 3 --only
lock,design,bench,coverage,mutants --seed N --out
build/signoff/mut-slice-b-sN``, side by side. Both pass, with coverage of
98.9% of lines and 98.2% of branches:

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - mutant step
   * - slice, ``--seed 1``
     - 26 of 30
     - 17 of 20
     - 1,119 s
   * - slice, ``--seed 2``
     - 27 of 30
     - 18 of 20
     - 1,064 s

Mutant 1 of ``--seed 1`` (victim choice with some ways held) survives again,
as "Still open" says. The slice's default draw was not run on 850f3ca; it
caught 29 of 30 on b5b44ef.
