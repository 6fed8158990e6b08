Mutant survivors at three draws, run 1
======================================

The sign-off command draws 30 mutants over every module and 20 more in
control logic, runs every bench run on each, and needs 26 and 14 of them
caught. This run took the default draw and the draws of ``--seed 1`` and
``--seed 2`` at both levels, read every survivor, and answered it with a
stronger bench where a port can show the change. The RTL and the draws are
unchanged, so the same mutants were drawn again after the bench changes.

Runs
----

The runs before the change are of commit f960379. The slice runs were
``signoff run signoff/hn_slice.toml -j 2 --only
lock,design,bench,coverage,mutants [--seed N] --out
build/signoff/mut-slice-sN`` in the worktree. The top runs were started the
same way, but the bench of their mutant step is compiled from the working
tree when that step begins, and it picked up the bench while it was being
edited. They were therefore run again from a clean export of f960379 outside
the project, with ``--only design,bench,coverage,mutants``, since the lock
check needs the project's own place. The slice runs after the change are of
commit 3b46003, with the same command and ``--out
build/signoff/mut-slice-after-sN``. A top run takes about 45 minutes here, and
the top runs after the change were not made. In their place each survivor of
the top's three draws was run against the bench of 3b46003, built from the
draw's own mutated netlist with the sign-off command's compile line, every
run in the order of ``design.json`` until one failed. Those counts are marked
"survivors rerun"; they take the other mutants of the draw as still caught,
which was not checked.

.. list-table:: Caught mutants
   :header-rows: 1

   * - level, draw
     - all, before (f960379)
     - all, after (3b46003)
     - control, before
     - control, after
   * - slice, default
     - 27 of 30
     - 29 of 30
     - 14 of 20
     - 16 of 20
   * - slice, ``--seed 1``
     - 23 of 30
     - 26 of 30
     - 15 of 20
     - 16 of 20
   * - slice, ``--seed 2``
     - 20 of 30
     - 26 of 30
     - 18 of 20
     - 18 of 20
   * - top, default
     - 27 of 30
     - 27 of 30 (survivors rerun)
     - 15 of 20
     - 15 of 20 (survivors rerun)
   * - top, ``--seed 1``
     - 22 of 30
     - 24 of 30 (survivors rerun)
     - 14 of 20
     - 15 of 20 (survivors rerun)
   * - top, ``--seed 2``
     - 21 of 30
     - 21 of 30 (survivors rerun)
     - 18 of 20
     - 18 of 20 (survivors rerun)

Every slice draw now meets both bars. The top's default draw meets them as
before, and its draws at ``--seed 1`` and ``--seed 2`` stay below the bar of
26. The mutant step of each slice run after the change:

.. code-block:: text

   mut-slice-after-s0  PASS  mutants  2 of 2 items passed, 1042 s
   mut-slice-after-s1  PASS  mutants  2 of 2 items passed, 1202 s
   mut-slice-after-s2  PASS  mutants  2 of 2 items passed, 1088 s

and before it, for the two draws that failed:

.. code-block:: text

   mut-slice-s1  fail all: 76.667 % (at least 85), 23 of 30 caught
   mut-slice-s2  fail all: 66.667 % (at least 85), 20 of 30 caught
   mut-top-s1    fail all: 73.333 % (at least 85), 22 of 30 caught
   mut-top-s2    fail all: 70 % (at least 85), 21 of 30 caught

Bench changes
-------------

The bench misses fell into a few groups, and each change below answers one.

* Error correction was exercised in one way of each slice, and only through
  a lookup that rewrote the entry from the request address, which repairs a
  tag whether or not the decoder corrected it. The new run ``ecc_sweep``
  damages every bit of every way (the slices share the work) and corrects
  each entry with a sharer's Evict, which writes back only the corrected
  word, so a missing or wrong correction is counted again or turns into an
  uncorrectable entry. ``ecc`` now damages a low tag bit in every way and
  reads it with a new sharer, which must hit, reads back ``ECC_INJECT`` of
  every slice, checks the whole ``ECC_LOG`` (syndrome and way as well as
  set), and counts four damaged entries in one lookup.
* Requests reached a slice one in eight cycles, so the pending table never
  allocated in back-to-back cycles. ``conflicts`` now sends 30 upgrades to
  one slice after another, reads beside 30 open entries and requires the idle
  latency, and fills the holes left by the quicker half with forwarded reads
  and one more read.
* Victim order was seen only for the first eviction of a set. ``evict`` now
  makes nine more misses in each full shared set and requires the ways in
  turn, and the held set is held from entries that start at 0 to 22 by
  slice, with a check that no held line is evicted before its upgrade is
  granted.
* The hazard table was filled once. ``conflicts`` fills it again after the
  ninth WriteBack and requires eight live entries in every slice, with the
  acknowledgments staggered by 80 cycles an entry so that each slice's first
  acknowledgment is its own entry.
* A core reset left only a line or two per slice behind. ``core_reset`` now
  fills a set of every slice before each reset and requires every one of its
  lines to miss after it.
* BIST was judged only by its result. ``mbist`` requires the link to stay
  down for at least the ten March C- passes (2,560 cycles). The link is down
  for 2,824 and 2,775 cycles in the two BIST runs of the clean design.
* The mesh stop sent single responses on lane 0 and drove zeros on idle flit
  buses. It now takes the lanes in turn and drives noise on an idle bus.

Slice, default draw
-------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench missed it
     - answer
   * - 4
     - ``ECC_LOG`` bit 15 (syndrome bit 3) held at 0
     - only the set field of ``ECC_LOG`` was checked
     - ``ecc`` checks the whole log, set, way and syndrome of the two-bit error; caught by ``ecc``
   * - 9
     - way 6 of the decoder compares one column with syndrome bit 5 inverted, so that bit is not corrected
     - only way ``s`` of slice ``s`` took a one-bit error, at one bit
     - ``ecc_sweep`` damages every bit of every way; caught by ``ecc_sweep`` (the bit stays wrong and is counted again)
   * - 23
     - bit 1 of the position half of ``owner_id``
     - ``owner_id`` only fills ``fwd_target`` of the decision payload, which nothing reads
     - equivalent: the field is written to the payload macro and never read, so no output can change
   * - 90 (control)
     - the wake of one pending entry ignores grant closes of its set
     - the parked miss of the held-set test took entry 8 in every slice
     - open: with the upgrades of other sets opened first, the parked miss sits in a later entry in each slice. A first layout (0, 3, 6 to 18 and 22 such upgrades) put it in entries 8, 11, 14, 17, 20, 23, 26 and 30 and caught this mutant in ``evict``. The committed layout (0, 4, 8 to 20, 22 and 22), chosen to place the holders for mutant 14 of ``--seed 2``, puts it in 8, 12, 16, 20, 24, 28 and 30, and the mutant survives, so its entry is 11, 14, 17, 23 or 26. A second held-set pass with the first layout would cover both
   * - 101 (control)
     - a replay to an odd set is not held for a write to its bank in cycle 8
     - a replay never met a write of its bank in the same cycle
     - open: needs a wake in the cycle a write of another set of the same bank is in cycle 8
   * - 103 (control)
     - BIST closes after the first March element
     - only ``mbist_done`` and ``mbist_fail`` were judged
     - ``mbist`` requires the link down for at least the ten March C- passes; caught by ``mbist`` (520 cycles)
   * - 106 (control)
     - a miss parks without a wake when a grant of another set closes while it decides
     - only a delay: the miss replays at once and parks again, and is granted when its way is free
     - open, timing only: the spurious replays cost pipeline slots that no check counts
   * - 107 (control)
     - one entry ignores the close of an eviction as a wake
     - a request parked behind an eviction also wakes on the grant closes of its own set
     - open, timing only unless the entry holds the last request of its set
   * - 110 (control)
     - BIST never reads, so elements 1 to 5 only walk the addresses
     - as 103
     - caught by ``mbist`` (1,800 cycles)

Slice, ``--seed 1``
-------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench missed it
     - answer
   * - 1
     - one term of the round-robin victim select ignores whether an earlier way is held
     - the wrong select needs one pointer value with some later ways held
     - open: the nine-miss round-robin check has no held way, and the held-set test holds every way
   * - 3
     - bit 4 of ``ECC_INJECT`` set on every write
     - only slice 5's ``ECC_INJECT`` was read back, and its bit 4 is 1
     - ``ecc`` reads back every slice; caught by ``ecc``
   * - 5
     - the grant picker's pointer mask uses index 1 for 0 (and the reverse) when it moves
     - the order of grants of different lines is free by the interface
     - open: changes only the order of grants among ready entries, which no port rule fixes
   * - 10
     - the scan enable of one snoop-set clock gate held low
     - the gate's test input matters only with ``test_mode`` or ``scan_en`` high
     - open: visible only in test mode, where the gated registers load every cycle and the function is not defined
   * - 15
     - read bit 86 of directory macro 2 (tag bit 22 of way 5, bank 0) held at 0
     - the bench's tags were below 2^15
     - ``ecc`` and ``ecc_sweep`` fill sets with tags whose 34 bits take both values in every way of both banks; caught by ``ecc`` (the entry reads as a one-bit error and is counted)
   * - 18
     - one pending entry matches every lookup address
     - the head only waited longer, and no check measured it beside open entries
     - ``conflicts`` reads beside 30 open entries at the idle latency; caught by ``conflicts``
   * - 22
     - bit 2 of the running count of corrected ways at one step
     - four corrected entries in one lookup never happened
     - equivalent from the ports for the steps before way 6: a write covers one 128-bit word and rewrites its other way corrected, so at most one damaged entry stands in each word and the count over ways 0 to 5 stays below 4; ``ecc`` now counts four at once, which covers the steps at ways 6 and 7
   * - 90 (control)
     - the reset of the intake's ``input_valid`` lost
     - the register's input is ``req_valid & ready`` and ``ready`` is reset
     - equivalent for any reset longer than one cycle: the register holds 0 from the first reset edge on
   * - 97 (control)
     - a miss never replays at once when a close of its set meets its decision
     - only a delay: the next close of the set wakes it
     - open, timing only
   * - 98 (control)
     - the next free entry may be the one allocated in this cycle
     - allocations were never in back-to-back cycles
     - ``conflicts`` sends bursts to one slice; caught by ``conflicts`` (two requests in one entry, one never ends)
   * - 101 (control)
     - ``table_full`` for one cycle after an allocation that leaves one entry free
     - only a one-cycle hold at the intake
     - open, timing only
   * - 109 (control)
     - the replay address register loads every cycle
     - it loads the address of the replaying entry, which does not change while the replay waits
     - equivalent: the entry is open and its address fixed whenever the register is used

Slice, ``--seed 2``
-------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench missed it
     - answer
   * - 1
     - one step of the tag-column OR drops bit 0
     - a damaged tag was never looked up before a write repaired it
     - ``ecc`` reads every way's damaged low tag bit with a new sharer; caught by ``ecc`` (the read misses and evicts)
   * - 2
     - directory macro read bit 31 left out of BIST's all-zero compare
     - BIST can only fail on a faulty macro, and the bench has none
     - open: no port can make a macro faulty
   * - 5
     - hazard entry ``e`` becomes live on the decision for entry ``e`` xor 1
     - every entry was made live by its partner before it was reused
     - the second fill of the table, after each slice's first acknowledgment freed its own entry; caught by ``conflicts``
   * - 14
     - bit 1 of the way recorded by one pending entry held at 0
     - the holders of ways 2, 3, 6 and 7 sat in entries 0 to 7 only
     - open: holders now sit in entries 0 to 29 with a check that no held line is evicted, and the mutant survives, so its entry is 30 or the eviction entry, which never holds a way beside a lookup of its set
   * - 15
     - bit 0 of entry 13's snoop opcode held at 0 (SnpSharedFwd becomes SnpInvalid)
     - forwarded reads took low entries
     - the forwarded reads of ``conflicts`` fill the holes of a nearly full table; caught by ``conflicts``
   * - 19
     - way 7 marked held whenever one entry holds a way of the set looked up
     - needs a set with some ways held and the pointer at way 7
     - open, as mutant 1 of ``--seed 1``
   * - 20
     - entry 28 taken as free when the next free entry is found after an allocation
     - allocations were never in back-to-back cycles beside an open entry 28
     - caught by ``conflicts`` (bursts into holes)
   * - 21
     - one directory macro's address not swept after a core reset
     - the stale lines of the core-reset test sat in way 0
     - ``core_reset`` fills a whole set before each reset; caught by ``core_reset``
   * - 22
     - one entry's ``entry_way_held`` set on allocation
     - between allocation and decision no other request of its set can be in cycle 6
     - equivalent: the same-set hold keeps every other lookup of the set away until the decision rewrites the bit
   * - 29
     - lane 1's valid inverted in one entry's answer count
     - single answers always took lane 0, and an idle lane carried zeros
     - the lanes are taken in turn and idle buses carry noise; caught by ``conflicts``
   * - 103 (control)
     - the decision payload is written also when the entry closes at once
     - a closed entry's payload is written again at its next decision, before any read
     - equivalent: every entry's payload is written at its own decision before it is read
   * - 107 (control)
     - payload macro 1's any-one flag held at 0 in BIST's compare
     - as 2
     - open, as 2

Top, default draw
-----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench missed it
     - answer
   * - 23
     - the BIST controller's settle count decrements in every cycle and wraps
     - only the settle register changes, so the done flags are looked at once in 16 cycles and ``mbist_done`` can rise up to 15 cycles late
     - open, timing only
   * - 24
     - ``u_return0`` resets slice 0's REQ-credit return to 1
     - the steering counter of slice 0 takes one credit at the end of a reset
     - equivalent: the counter saturates at the intake depth, so the slice's eight credits after its sweep leave it at 8 either way
   * - 26
     - ``wake`` of entry 19 of slice 5 inverted
     - a parked entry 19 then replays in every cycle without a close and parks again
     - open, timing only
   * - 91 (control)
     - slice 2 never picks one entry as the next free entry after an allocation
     - harmless unless that entry is the only one left, with a second allocation in the next cycle
     - open: the new bursts end with one free entry, but not this one with a second allocation behind it; survives the new bench
   * - 94 (control)
     - slice 3's queued requests rewrite their hazard bit of the free hazard entry in every cycle
     - while the table is full the free entry reads as 0, so a queued read can lose its hazard on entry 0
     - open: needs a read queued behind a full hazard table for the line of entry 0 that reaches the head before entry 0's WriteDone, which the full-table phases do not produce in slice 3; survives the new bench
   * - 96 (control)
     - slice 1's decision misses a grant close of the held set
     - as 97 of the slice's ``--seed 1``: a delay until the next close
     - open, timing only
   * - 105 (control)
     - slice 6 never picks one entry as the next free entry after an allocation
     - as 91
     - open, as 91; survives the new bench
   * - 106 (control)
     - slice 6's BIST writes in its read cycles as well
     - the macro model returns the old word on a write, and the next cycle writes the same value, so BIST passes in the same time
     - open: would only hide a read fault of a real macro

Top, ``--seed 1``
-----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench missed it
     - answer
   * - 3
     - ``ERR_STATUS.credit`` never set
     - no run returns more credits than the counters hold
     - open: needs a run in which the mesh stop returns a 16th SNP or RSP-out credit
   * - 6
     - slice 4's BIST all-one compare ignores read bit 787
     - as 2 of the slice's ``--seed 2``
     - open: no port can make a macro faulty
   * - 8
     - lane-0 valid into column 2 held at 1
     - the idle lane carried zeros, whose slice field names no slice of column 2
     - idle buses now carry noise, whose slice and epoch fields name column 2's slices now and then; caught by ``workload`` (a noise flit counted as an answer)
   * - 18
     - the scan enable of one snoop-set clock gate of slice 2 held low
     - as 10 of the slice's ``--seed 1``
     - open: test mode only
   * - 23
     - the core reset never reaches the ``reg_clk`` half of the register bridge
     - an access cut by a core reset is then restarted by the core half, which sees the request still raised, and completes as the interface asks
     - open: no difference was found at the register port
   * - 25
     - slice 4's held ways leave out entry 20
     - the holders of the held set sat in entries 0 to 7
     - the held set is held from entries 16 to 23 in slice 4, with the check that no held line is evicted; caught by ``evict``
   * - 27
     - slice 7's parked entries wake in every cycle without an eviction close
     - timing only, as 26 of the default draw
     - open, timing only
   * - 28
     - slice 4's hazard compare at the intake misses one hazard entry
     - a read of a line under writeback met that entry only through the queued compare
     - open: needs a read arriving while that entry is live for its line; survives the new bench
   * - 92 (control)
     - as 91 of the default draw, in slice 2
     - as 91
     - open, as 91 of the default draw; survives the new bench
   * - 95 (control)
     - slice 5's decision misses a grant close of its set
     - a delay until the next close
     - open, timing only
   * - 100 (control)
     - slice 3 allocates one entry whenever it is the next free entry, with no request
     - the entry was never the next free one in slice 3
     - the bursts leave entry 30 as the next free entry beside 30 open ones; caught by ``conflicts`` (the phantom entry fills the table and the read beside it waits)
   * - 102 (control)
     - slice 6's queued requests take the reservation of a hazard entry only when no reservation is made
     - needs a read queued behind a WriteBack to its own line
     - open: no run queues a read of a line right behind its WriteBack in slice 6
   * - 103 (control)
     - as 106 of the default draw, in slice 1
     - as 106
     - open, as 106
   * - 106 (control)
     - slice 0's queued requests never take the reservation of hazard entry 1
     - as 102
     - open, as 102

Top, ``--seed 2``
-----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench missed it
     - answer
   * - 0
     - slice 6's ``snp_valid`` loses its reset
     - its input ``send`` needs a credit, and the credit count is reset
     - equivalent for any reset longer than one cycle
   * - 1
     - one term of the first-uncorrectable select ignores a lower uncorrectable way in slice 1
     - no lookup met two uncorrectable ways
     - open: needs two uncorrectable ways in one lookup, which two double-bit injections into two words of one set would give; survives the new bench
   * - 5
     - slice 3's stored hazard bit 6 of queue slot 2 inverted on its way to the head
     - needs a request through slot 2 while hazard entry 6 is busy; a false hazard only delays it
     - open: survives the new bench
   * - 9
     - ``ERR_STATUS.credit`` not held after an overflow
     - as 3 of ``--seed 1``
     - open: needs a credit overflow
   * - 10
     - slice 3's grant ``read_valid`` loses its reset
     - its input needs a credit, and the credit count is reset
     - equivalent for any reset longer than one cycle
   * - 14
     - slice 7's snoop picker reports index ``k`` xor 4 when entry ``k`` is the lowest request and the pointer has passed every request
     - the picker wrapped only onto low entries
     - open: survives the new bench
   * - 23
     - the scan enable of one address clock gate of slice 4 held low
     - test mode only
     - open: test mode only
   * - 25
     - slice 5's decision never sees a close of its set in cycles 6 and 7
     - a delay until the next close
     - open, timing only
   * - 27
     - bit 26 of the address stored in entry 9 of slice 4 held at 0
     - the lines that snoop from entry 9 had that bit clear
     - open: survives the new bench; lines with bit 26 set now snoop (core-reset tags), but not from entry 9 of slice 4
   * - 104 (control)
     - slice 0's parked entries ignore closes of their set at the decision
     - they wake on the grant close of the same request a few cycles later
     - open, timing only
   * - 105 (control)
     - slice 5 takes every cycle with the eviction entry in cycle 7 as an eviction close
     - spurious wakes, which only replay parked requests
     - open, timing only

Bench time
----------

The times are those of the bench step of the default-draw slice runs, on a
machine shared with other work (load about 20 on 15 cores). ``ecc_sweep``
spends most of its time in 512 register writes of ``ECC_INJECT``, each a
four-phase handshake across the clock domains.

.. list-table:: Wall time of each run in the slice's bench step, in seconds
   :header-rows: 1

   * - run
     - before (f960379)
     - after (3b46003)
   * - ``latency``
     - 0.12
     - 0.12
   * - ``workload``
     - 1.34
     - 1.39
   * - ``storm``
     - 0.51
     - 0.56
   * - ``conflicts``
     - 1.10
     - 2.24
   * - ``evict``
     - 1.22
     - 1.46
   * - ``races``
     - 2.34
     - 2.37
   * - ``ecc``
     - 0.94
     - 3.03
   * - ``ecc_sweep``
     - (new)
     - 7.51
   * - ``core_reset``
     - 1.20
     - 1.17
   * - ``reg_reset``
     - 0.55
     - 0.36
   * - ``mbist``
     - 1.64
     - 1.18
   * - ``credits``
     - 1.45
     - 0.86
   * - all runs
     - 12.4
     - 22.3

Open
----

Survivors fall into these groups, none of which the new bench reaches.

* Timing only. A parked request that replays too often or too late, a hold
  of one cycle at the intake, and the order of grants among ready entries
  change when a flit leaves but not which flits leave or what they carry. The
  interface leaves that order free, and no run measures these delays.
* Faulty memories. A BIST compare that leaves out a bit can only differ on a
  macro with a fault, and the bench cannot make one.
* Test mode. A clock gate whose scan enable is lost differs only with
  ``test_mode`` or ``scan_en`` high, where the gated registers load every
  cycle.
* Victim selection with some ways held (mutant 1 of the slice's ``--seed 1``
  and 19 of ``--seed 2``). The round-robin check runs with no way held and the
  held-set test holds every way. A check of the victim with a random subset of
  the ways held would answer both.
* Credit overflow (mutant 3 of the top's ``--seed 1``). No run returns a
  credit beyond the 15 that the counters hold.

Mutant 90 of the slice's default draw was caught by an earlier layout of the
held-set test and survives the committed one, as its row explains. The top's
runs after the change were not made in time; the top tables give the result
of running each survivor of the top's draws against the new bench, built from
the draw's own mutated netlist, with every run in the order of
``design.json`` until one failed.
