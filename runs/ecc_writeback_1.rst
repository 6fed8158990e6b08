Directory ECC write-back, run 1
===============================

Cause
-----

A lookup writes one 128-bit macro word in cycle 8. In release 1.2 that word
was the request's own entry's (``word_pair`` from the target way), or, when
the request wrote nothing, the lowest word with a damaged entry. A corrected
entry in any other word, a second damaged word and an uncorrectable entry
outside the written word were left in the array, so each later lookup of the
set corrected, counted and logged them again, and a second upset in such an
entry would have lost its owner or sharers.

Fix
---

A lookup that leaves a damaged word unwritten puts its set into a repair
queue of four places in ``hn_dir_pipe``. A waiting repair pass enters cycle 4
ahead of replays and the intake head, which wait for it; it reads the set
again, takes no action (no decision, grant, eviction or hazard change),
writes its lowest damaged word in cycle 8, which holds that bank for the
intake like any write, and queues the set again while damage remains.
``ECC_CORR_COUNT`` and ``ECC_UNCORR_COUNT`` take the damaged entries of the
word that a pass writes, so each entry counts once. The specification's hold
list and its section Initialization and errors describe it.

Bench
-----

The bench's reference model keeps a ledger of the damage that the bench
injects and the counts that each slice must read, by the specification's
rule. Four runs were added and two changed (``tb/README.rst``):

* ``ecc_writeback``: the five steps of the fault, with the damaged way at
  every position 0 to 6 over the slices and rounds;
* ``ecc_two_words``: one-bit errors in ways 1 and 3, then a miss into way 4;
* ``ecc_two_uncorrectable``: two-bit errors in two words of a full set, with
  the log, ``ERR_STATUS`` and ``err_irq`` after each;
* ``ecc_repair_queue``: four damaged sets of each slice looked up back to
  back, so that all four places of the queue fill;
* ``ecc_sweep`` and ``ecc``: their expected counts follow the ledger.

Before and after
----------------

``make sim-bench TEST=NAME`` (the simulator, seed 1) and the sign-off bench
in Verilator, first failure of each run:

====================== ================================================================= ======
run                    release 1.2's RTL                                                 1.3
====================== ================================================================= ======
ecc_writeback          slice 1, after a new sharer's read of L1: reads 2, expected 1       pass
ecc_two_words          slice 0, after the miss into way 4: reads 3, expected 2             pass
ecc_two_uncorrectable  slice 0, ``ECC_UNCORR_COUNT`` after the second error: 2, expected 1  pass
ecc_repair_queue       slice 0, after later lookups of the four sets: reads 8, expected 4  pass
ecc_sweep              slice 0, after the read that damages way 6: reads 78, expected 75   pass
ecc                    the same check: reads 15, expected 12                              pass
====================== ================================================================= ======

In ``ecc_writeback`` release 1.2 fails only with the damaged entry in ways 1,
3 and 5, where the next lookup writes another word, as the fault predicts.
With the queue cut to three places (a copy of the 1.3 RTL whose fourth place
is never valid), ``ecc_repair_queue`` fails: "ECC_CORR_COUNT of slice 0
after lookups of four damaged sets back to back: reads 3, expected 4".

The first bench of the 1.3 runs accepted either count where the repair pass
of one word meets an entry damaged by the write of the lookup before it. The
specification now says that the pass reads the set again and counts such an
entry at once, and the bench checks that exactly.

Not checked
-----------

A full queue cannot take a fifth set; the bound rests on the reasoning in the
specification (new requests enter only while the queue is empty), not on an
assertion.
