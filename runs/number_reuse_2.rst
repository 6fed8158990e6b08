Transaction-number reuse after a forward, run 2
===============================================

Cause
-----

Release 1.4's first text of the mesh stop's obligation (``runs/number_reuse_1.rst``)
said that the mesh stop returns 15 RSP-out credits after ``mesh_link_up``
rises, and each RSP-out credit at most 12 cycles after the flit that used it.
The 12-cycle limit binds only a credit that a flit used, and nothing bound the
time of the first 15. A mesh stop that returned one credit at link-up and the
other 14 much later kept the text, and RSP out then ran on one credit. The
derivation of the MemCancel's wait (specification, MemCancel wait) takes every
one of the 15 credits as at the block, so its bound of 1,024 cycles, and the
reuse time of 9,216 cycles built on it, did not follow from the text.

Fix
---

The documents alone change; the RTL and the bench do not.

* The interface (Obligations of the cores and the memory controller, Mesh and
  system) and the specification (Obligations of the memory controller and the
  mesh) oblige the mesh stop to return 15 RSP-out credits in the 15 cycles
  after ``mesh_link_up`` rises, one a cycle, and each later one at most 12
  cycles after the flit that used it.
* Section MemCancel wait counts the first credits: all 15 can be used from the
  17th cycle after the rise, so a wait that begins earlier is at most 17
  cycles longer, 537 cycles against the 520 of a later wait. The reuse time
  keeps its 1,024 cycles for the MemCancel and stays 9,216 cycles.
* Design review rows M-2 and RV-21 name both halves of the obligation, and
  the integration notes point to the interface's text instead of repeating it.

Runs
----

Both runs are ``make sim-bench TEST=number_reuse`` on commit 50a6819, the
RTL and bench of release 1.4, with the plusargs below.

================================== ===============================================
mesh stop                          result
================================== ===============================================
defaults: 15 credits, one a cycle  BENCH PASS; worst MemCancel wait 12 cycles for
after link-up, each later one      the single forward and 349 under load (192
12 cycles after its flit           reads served by forward)
``+rspout_credits=1                BENCH FAIL at cycle 17,152: core 28 transaction
+rspout_hold=12``: one credit,     5 open for 4,509 cycles, above the bench's age
each return 12 cycles after its    bound of 4,480 for this return time
flit
================================== ===============================================

With one credit, a credit spent in cycle t is back in cycle t + 15, so RSP
out carries one flit in 15 cycles, falls behind the loaded phase and the
bench's age bound stops the run. The bench checks the MemCancel's bound of
1,024 cycles only while the mesh stop keeps the obligation, and prints its
worst wait only at the end of a run, so the one-credit run gives no
MemCancel figure.

Not covered
-----------

The bench's mesh stop returns its first credits one a cycle right after
link-up, or fewer of them (``+rspout_credits``) and never more later. No run
returns the first credits late, as the case of one credit at link-up and
fourteen long after, and no check watches the mesh stop's credit return at
the ports, since it is an obligation on the mesh.
