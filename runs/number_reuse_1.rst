Transaction-number reuse after a forward, run 1
===============================================

Cause
-----

A core meets the rule that memory has retired a read before its number is
used again by waiting a fixed time after the read's data. In release 1.3 that
time was 8,206 cycles: four mesh legs of 2,048 cycles and 14 cycles for the
home from the SnpRespFwded at RSP in to the MemCancel at RSP out. The 14
cycles held only with nothing else waiting. The MemCancel waits in the
slice's grant picker and in both egress levels like any grant, and for
RSP-out credits, and no document bounded the mesh stop's return of those
credits. With one RSP-out credit freed 2,000 cycles after each flit and
sixteen MemGo grants ahead, the MemCancel had not left when the core sent its
next read with the same number, so memory held two reads of one requester and
number.

The picker had a second, unbounded wait of its own. A grant decided in
cycle 7 bypassed the picker whenever a credit was free beyond the picks in
flight, and in a cycle in which a snoop or replay read held the payload port
the picker took none. A bypass could then take each credit as it came back,
and a waiting entry could wait without end behind later requests.

Fix
---

* ``hn_grant`` lets a decision bypass the picker only while no entry waits
  for it.
* The interface and the specification oblige the mesh stop to return 15
  RSP-out credits after link-up and each later one at most 12 cycles after
  the flit that used it. RSP out then never waits for a credit.
* The specification derives the MemCancel's wait under those terms (section
  MemCancel wait): about 520 cycles, taken as 1,024. The reuse time is
  4 x 2,048 + 1,024 = 9,216 cycles, in the interface, the specification and
  the design review's row M-2. A number comes round every 16,384 cycles at
  the rated rate, which leaves 7,168 cycles for the read itself.

Tests
-----

* ``number_reuse`` in the project's testbench (``tb/README.rst``), run in
  sign-off at the end of ``latency``. Its first phase is the case above with
  the mesh stop at the slowest return that the interface now allows, and its
  second loads every slice with 31 open requests while the SnpRespFwded
  answers of 192 forwarded reads arrive. Every number is reused exactly the
  reuse time after its data. The bench fails a read on REQ while memory
  holds one with the same requester and number, and a MemCancel more than
  1,024 cycles behind its SnpRespFwded.
* ``make check-grant-bypass`` (``tests/grant_bypass_tb.sv``, in
  ``make checks``) runs ``hn_grant`` alone against a bypass request and a
  payload-port conflict in the cycle in which each credit can first be used.
  ``make check-selftest`` runs it on a copy of ``hn_grant`` with release
  1.3's bypass rule put back, and expects it to fail.

``number_reuse`` with the mesh stop at release 1.3's terms was run with
``make sim-bench TEST=number_reuse SIM_PLUSARGS="+rspout_credits=1
+rspout_hold=2000 +reuse_cycles=8206"``, the defaults with
``make sim-bench TEST=latency``. The release 1.3 RTL was checked out at
2b5f372 with this bench copied in.

=========================== ================================================ ================================================
run                         release 1.3's RTL                                release 1.4's RTL
=========================== ================================================ ================================================
number_reuse, 1.3's terms   fails at cycle 8,546: memory holds two reads of  the same failure
                            core 15 transaction 77
latency with number_reuse,  passes, worst MemCancel wait 345 cycles          passes, worst MemCancel wait 349 cycles
1.4's terms
check-grant-bypass          fails at cycle 14: a bypassed grant left while   passes: 33 entry grants, 1 bypass with no entry
                            entry 5 had waited 3 cycles (0 entry grants,     waiting
                            169 bypasses)
=========================== ================================================ ================================================

With one MemCancel alone the wait is 12 cycles between the sampling edges.
The bench's worst loaded wait of 349 cycles lies under the estimate of 520.
The bound check was seen to fail once, on an RTL copy whose column arbiter's
round-robin pointer stayed at 0: a MemCancel left 1,074 cycles after its
SnpRespFwded, above the bound of 512 that the check then used.

Not covered
-----------

``number_reuse`` does not show the picker's wait behind bypasses: its load
sends no snoops while the grants wait, so release 1.3's RTL passes it. The
unit bench shows that wait, and no run of the whole block does. The mesh
stop's credit return is not checked at the ports, since it is an obligation
on the mesh, and the other runs of the bench return credits two cycles after
each flit or withhold them on purpose.
