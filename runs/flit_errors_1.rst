Flit errors on RSP in, run 1
============================

Scope
-----

The mesh adapter flags an RSP-in flit as in error when its opcode is reserved,
when any of its reserved bits 39:19 is set, or when its check byte is wrong
(``rtl/hn_mesh_adapter.sv``, ``lane_error``, line 172). Bit 18, the top bit
of the epoch field, lies just below the reserved field and is set in every
sound flit of epochs 4 to 7. The runs below take three one-line faults of
that line:

- the reserved field taken as 39:18, which counts every sound flit of epochs
  4 to 7 as an error;
- the reserved field taken as 39:20, which misses bit 19;
- the check-byte term left out.

Tests
-----

The RTL does not change. The bench (``tb/mastic_hn_tb.sv``) has:

- in ``core_reset``, six more core resets after the first two, which take the
  epoch through 3 to 7 and back to 0. In each epoch the run reads ``EPOCH``,
  sends reads, upgrades and WriteBacks whose snoop answers and WriteDone carry
  that epoch on both RSP-in lanes (it fails if a lane carried none), and then
  requires ``FLIT_ERR_COUNT`` and ``ERR_STATUS.flit`` to read 0. The
  every-cycle check of ``err_irq`` watches the whole phase;
- in ``ecc``, after the reserved opcode, a SnpResp with reserved bit 19 set and
  one with a wrong check byte, each of the previous epoch so that the slice
  drops it; ``FLIT_ERR_COUNT`` must read 3 and then 4.

Runs
----

All runs are ``make sim-bench TEST=...`` (the simulator at 4 threads,
seed 1). "Old bench" is the bench of 5a73f8c (release 1.4); "new bench" is
the bench above. The faults were made by a one-line edit of line 172 in a
separate worktree.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - runs
     - result
   * - 5a73f8c
     - new
     - the twelve runs of sign-off and ``number_reuse``
     - BENCH PASS in each
   * - reserved field 39:18
     - old
     - the twelve runs of sign-off
     - BENCH PASS in each: the fault passed
   * - reserved field 39:18
     - new
     - ``core_reset``
     - BENCH FAIL at cycle 10,366, in epoch 4: ``err_irq`` high with no error injected
   * - reserved field 39:20
     - old
     - the twelve runs of sign-off
     - BENCH PASS in each: the fault passed
   * - reserved field 39:20
     - new
     - ``ecc``
     - BENCH FAIL at cycle 5,788: ``FLIT_ERR_COUNT`` reads 2 after the flit with bit 19 set, expected 3
   * - check-byte term left out
     - new
     - ``ecc``
     - BENCH FAIL at cycle 5,860: ``FLIT_ERR_COUNT`` reads 3 after the flit with a bad check byte, expected 4

The check-byte fault was not run on the old bench; no run of the old bench
sent an RSP-in flit with a bad check byte.

Each new check was seen to fail on a bad input, through a bench edit made for
the probe alone and not kept:

- with ``err_irq``'s check turned off in the new phase and the reserved field
  taken as 39:18, ``core_reset`` fails at cycle 10,468: ``FLIT_ERR_COUNT
  after traffic in epoch 4`` reads 0x10, expected 0;
- with the lane check pointed at the epoch after the current one, which has
  carried no response yet, ``core_reset`` fails at cycle 8,857 in epoch 3
  (the message names the current epoch).

The ``ERR_STATUS.flit`` read of the new phase follows the ``FLIT_ERR_COUNT``
read and was not reached in a failing run.

Sign-off steps
--------------

``make mutants-mastic_hn`` and ``make mutants-hn_slice`` (``signoff run
--only lock,design,bench,coverage,mutants`` with the release 1.4
configurations, default draw) on the new bench and the RTL of 5a73f8c, in the
work build, side by side. Every step passed:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - mutants, all (bar 85%)
     - control (bar 70%)
     - survivors (control after the semicolon)
   * - mastic_hn
     - 12 of 12 runs BENCH PASS
     - 27 of 30
     - 16 of 20
     - 23, 24, 26; 91, 96, 105, 106
   * - hn_slice
     - 12 of 12 runs BENCH PASS
     - 29 of 30
     - 18 of 20
     - 24; 90, 104

Coverage is that of the release 1.4 runs too: lines 99.031% and branches
97.524% at the top, 98.908% and 98.271% in the slice. The default draw holds
no fault of line 172 (its lists, ``mutants.csv``, were read), and its figures
and survivors are those of the release 1.4 runs.

Not tested
----------

On REQ the bench sends one flit in error, with a bad check byte (``ecc``). No
run sends a REQ flit with a reserved opcode (5 to 7) or a reserved bit
(87:63) set. A probe with the same bench: the REQ reserved field taken as
87:64 (line 90) passed all twelve runs of sign-off; taken as 87:62, it failed
``storm``, ``ecc`` and ``ecc_sweep`` on ``err_irq``.
