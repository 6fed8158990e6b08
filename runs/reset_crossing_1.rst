Reset crossings of the register bridge, run 1
=============================================

The register bridge's two halves each see the other half's reset
(specification, Top). Release 1.2 made those copies with ``hn_reset_sync``,
whose two flops the reset pin clears asynchronously, so ``reg_rst_in_core_n``
(in ``clk``) and ``core_rst_in_reg_n`` (in ``reg_clk``) fell at any phase of
the receiving clock; only their release was synchronized. The bridge takes
them as data in flops that the other reset does not reset:

- ``core_start = !core_busy && transfer_sync && reg_rst_in_core_n`` loads
  ``core_busy`` and ``access_start`` and enables the 49 flops of
  ``access_write``, ``access_addr`` and ``access_wdata``;
- ``core_rst_in_reg_n`` decides IDLE to WAIT and WAIT to DRAIN, in which both
  bits of ``port_state`` change, and ``transfer`` and ``reg_ack`` with them.

A fall close to a clock edge can be taken by some of these flops and missed by
others. A register-port reset in mid-access can leave ``core_busy`` set with
no access started, so the bridge waits in DRAIN for good, or start an access
with a mix of the old and new address and data bits. A core reset as an
access arrives can leave ``port_state`` in DONE with ``transfer`` high and
``reg_ack`` low, so the access is never acknowledged. The epoch had the same
fault: it took ``core_sync_n`` and ``reg_rst_in_core_n`` as data in flops
without reset, and a reset falling at the edge where the other was seen to
end could clear some of its bits and not others.

The mend
--------

Commit 158c2bf. Each domain takes the other's already synchronized reset,
``reg_domain_rst_n`` into ``clk`` and ``core_sync_n`` into ``reg_clk``, as a
level through ``hn_sync``, a plain two-flop synchronizer with no clear
(instances ``u_reg_in_core_sync`` and ``u_core_in_reg_sync``, as before). Its
assertion now reaches the other domain on a clock edge, as its release did. In
test mode ``reg_rst_in_core_n`` and ``core_rst_in_reg_n`` are the pins, as
they were through ``hn_reset_sync``'s mux. The epoch takes the core reset from
``core_pipe_n[1]``, two flops after ``core_sync_n``, with ``core_rst_n`` as its
value a cycle before, and the register-port reset from the new
``reg_rst_in_core_n``; ``core_sync_previous_n`` is gone. Nothing else in the
top takes an asynchronously asserted reset as data: the core domain, the mesh
adapter and the slices use ``core_rst_n`` and ``slice_rst_n``, which the
pipeline asserts on clock edges, and ``reg_domain_rst_n`` is only the
synchronous reset of the flops of the bridge's ``reg_clk`` half that it
resets.

The bench
---------

``tests/reset_crossing_tb.sv``, run by ``make check-reset-crossing`` (one of
``make checks``, with the simulator's ``SIM_RUN`` and ``--seed 1``). Two copies
of ``hn_reset_ctrl`` and ``hn_reg_bridge``, wired as in ``mastic_hn``, run
side by side; a model of the core side answers each access after 1 to 8
cycles from 16 words that the core reset sets to a pattern. ``clk`` runs at
1.25 ns and ``reg_clk`` at 10.01 ns, so their phase moves by 10 ps a cycle and
no edges meet. At the chosen edge one copy's reset pin falls 2 to 242 ps
before it and the other's as long after it. Once both have fallen, every flop
in which the copies differ (all clocked flops of both modules are listed but
the second stages of the two crossing synchronizers, which cannot differ)
takes one copy's value, bit by bit at random, and both copies go on from that
state. Each trial starts from both resets low, gives the epoch a known value
with 0 to 3 core resets (2, 3, 5 or 6 in the epoch trials), and makes one
write whose fields stand in the flops that a cut-off access would load. It
ends with a write and its read back, each acknowledged within 40 ``reg_clk``
cycles, and an epoch check.

.. list-table::
   :header-rows: 1

   * - family
     - edges swept
     - trials
   * - register-port reset alone, across a ``clk`` edge
     - 96 edges through an access, the request held through the reset or dropped
     - 384
   * - register-port reset alone, across a ``reg_clk`` edge
     - 12 edges, held or dropped
     - 48
   * - core reset alone, across a ``reg_clk`` edge
     - 16 edges after the request rose, or the request raised 0 to 15 cycles
       into the reset; the reset 1 to 3 or 16 to 48 ``clk`` cycles long
     - 128
   * - core reset alone, across a ``clk`` edge
     - 96 edges after the request rose, 1 to 48 cycles long
     - 192
   * - epoch: register-port reset across the ``clk`` edges around a core
       reset's end, and a core reset within a held register-port reset
     - 17 edges, 4 epochs; 8 edges
     - 152
   * - epoch: core reset across the ``clk`` edges around a register-port
       reset's end
     - 33 edges, 4 epochs
     - 264

Each family runs twice with fresh draws, 1,168 trials in all, in under a
second. A trial fails on a missing or late acknowledge, a read of the wrong
word, ``reg_ack`` high while the register-port reset is held (from its second
``reg_clk`` edge) or after the request falls, a core access whose fields no
request of the trial had, a start while the core side serves an access, an
epoch that neither a clear nor an advance gives, or copies left apart at the
end. A request held through a reset must be acknowledged within 40 cycles of
the reset's end, a read with the word's pattern. The epoch must be cleared
where the second reset falls 2.5 ns or more before the first one ends and
advanced where it falls after a margin (6.25 ns after a core reset's end,
26.5 ns after a register-port reset's end); in between either is right. In
test mode the bench checks that both crossings carry the pins.

Before and after
----------------

Release 1.2's ``hn_reset_ctrl`` (kept as the check's bad input,
``tests/reset_crossing/hn_reset_ctrl_1_2.sv``) against commit 158c2bf, with
the bench of commit d8bc896, where SIMULATOR is the simulator's run command
(``SIM_RUN`` of the tools' make include, with the seed given)::

   python3 scripts/run_bench.py --sim "SIMULATOR --seed N" --top reset_crossing_tb \
       --file tests/reset_crossing_tb.sv --pass-line "RESET CROSSING PASS" --work build/checks/rc \
       [--replace rtl/hn_reset_ctrl.sv=tests/reset_crossing/hn_reset_ctrl_1_2.sv]

.. list-table::
   :header-rows: 1

   * - family
     - trials
     - failed, 1.2, ``--seed`` 1 / 2 / 3 / 4
     - failed, mend, ``--seed`` 1 to 4
   * - register-port reset, ``clk`` edge
     - 384
     - 3 / 3 / 2 / 3
     - 0
   * - register-port reset, ``reg_clk`` edge
     - 48
     - 0 / 0 / 0 / 0
     - 0
   * - core reset, ``reg_clk`` edge
     - 128
     - 4 / 6 / 2 / 4
     - 0
   * - core reset, ``clk`` edge
     - 192
     - 0 / 1 / 0 / 0
     - 0
   * - epoch, register-port reset at a core reset's end
     - 152
     - 4 / 6 / 5 / 7
     - 0
   * - epoch, core reset at a register-port reset's end
     - 264
     - 3 / 6 / 7 / 9
     - 0
   * - all
     - 1,168
     - 14 / 22 / 16 / 23
     - 0

The check runs ``--seed 1``: 14 of 1,168 trials fail on 1.2's reset control and
none on the mend. The 75 failures over the four seeds, with the bridge's state
when each was found:

- 8 core accesses with fields that no request had: a register-port reset at
  the ``clk`` edge of ``core_start`` loaded some field flops and not others
  (``access_start`` set, ``core_busy`` clear in 5 of them);
- 3 follow-up writes never acknowledged: ``core_busy`` set with no access
  started, the ``reg_clk`` half in DRAIN;
- 12 requests held through a core reset never acknowledged: IDLE to WAIT split
  into DRAIN with ``transfer`` high (8; the core half then holds its
  acknowledge and DRAIN never sees it idle) or into DONE with ``reg_ack`` low
  (4);
- 5 with ``reg_ack`` left high after the request fell: WAIT, split between
  DRAIN and DONE, went to IDLE with ``reg_ack`` set;
- 47 epochs neither cleared nor advanced, the second reset falling at the
  ``clk`` edge on which the epoch saw the first one end.

With the mend, a reset falling at an edge of the other clock splits only first
stages of synchronizers: those of the two crossings, ``core_pipe_n[0]``, and
``u_transfer_sync``'s where a ``reg_clk`` edge falls in the same window. A
register-port reset at a ``reg_clk`` edge also splits the ``reg_clk`` flops of
the bridge that it resets (``req_q``, ``port_state``, ``transfer``,
``reg_ack``), in 45 of 48 trials, and every such trial passes.

Each part of the mend alone, on the same draws (failed of 1,168, seeds 1 to
4): the epoch as in 1.2 (taking ``core_sync_n``) with both crossings mended,
5 / 2 / 3 / 7, all in the epoch at a register-port reset's end; the
register-port reset still cleared into ``clk``, 7 / 9 / 9 / 6; the core reset
still cleared into ``reg_clk``, 3 / 4 / 6 / 1.

What changes besides
--------------------

- A clear of the epoch now comes on the edge where ``slice_rst_n`` falls or
  later, and an advance on the edge where it rises. In 1.2 both came two
  cycles earlier, so a clear could reach slices still running. The
  integration notes' rule that ``cfg_epoch`` changes only while the slice's
  ``rst_n`` is low now holds, an advance coming with the edge that ends it.
- The core domain sees the register-port reset end two ``reg_clk`` edges and
  two to three ``clk`` edges after ``reg_rst_n`` rises, where 1.2 saw it two
  ``clk`` edges after. A core reset that falls up to about 20 ns after
  ``reg_rst_n`` rises therefore counts as both low and clears the epoch: in
  the bench (four seeds) the last such clear came 19.3 ns after, the first
  advance 17.8 ns after; on 1.2 1.7 ns and 1.5 ns. A register-port reset near
  a core reset's end is judged as on 1.2: the last clear 1.8 ns after the core
  reset's end on both, the first advance 1.5 and 1.6 ns after. The interface
  (Resets) now says so.
- A core reset shorter than a ``reg_clk`` cycle may not reach the ``reg_clk``
  half at all. The held request is then started again by the core half once it
  is out of reset and acknowledged; the core-reset trials of 1 to 3 cycles
  include such resets.
- The top has one flop fewer: ``make synth-mastic_hn`` gives 7,379 flops and
  24,146 cells against 7,380 and 24,002 on 1.2's RTL. Four asynchronously
  cleared flops become plain ones; the other 144 cells, 7.6 um² of area, come
  from a different mapping of logic elsewhere, which synthesis redoes on any
  change. The four synchronizer flops match ``scan_exclude`` and stay out of
  the scan chains as before; ``core_sync_previous_n`` leaves the ``clk``
  chains.

Other checks on commit 158c2bf: ``make macro-views bench-mastic_hn`` passes
lock, design and all 12 bench runs; ``make mutants-mastic_hn`` passes with 27
of 30 and 16 of 20 mutants caught, the survivors of 1.1's default draw
(``runs/mutants_4.rst``), and coverage of 99.01% of lines and 97.49% of
branches, 504 of 517, against 97.86% on 1.1: the two test-mode arms of the new
muxes are not reached, as the one in ``hn_reset_sync`` was not; the EC-4 extra
bench passes ``+test=hold`` and ``+test=drop`` in the simulator; Verilator's
``--lint-only -Wall`` on the design gives the same 15 warnings as on 1.2, none
in the reset control or the bridge, and the simulator's ``--lint-only -W all``
the same four as on 1.2. The project has no lint target of its own. After
``make place-hn_slice place-mastic_hn``, ``make checks`` passes all eight
checks on the placed netlists and the RTL, and ``make check-selftest`` catches
every bad input, 1.2's reset control among them.

Crossing entries for sign-off
-----------------------------

The ``[[crossing]]`` entries of ``signoff/mastic_hn_1_2.toml`` (and of the
workload configuration) for ``u_reset`` describe 1.2's reset control. For the
mended one they would read as below, in place of the three entries from "both
resets are synchronized in every domain they reach" on; the bridge's entries
stand. They follow the names of the synthesized netlist and have not been
through the crossings check. The "other" entries follow 1.2's for the paths
behind a synchronizer's clear; each stage they name feeds only the next flop,
so "reset" may serve in their place if the check takes a chain reached through
a clear.

.. code-block:: toml

   # each reset is synchronized in its own domain, with an asynchronous clear
   [[crossing]]
   scheme = "reset"
   from = ["reg_rst_n"]
   to = ["u_reset.u_reg_sync.first_stage", "u_reset.u_reg_sync.second_stage"]
   reason = "the register-port reset, synchronized into reg_clk"

   [[crossing]]
   scheme = "reset"
   from = ["rst_n"]
   to = ["u_reset.u_core_sync.first_stage", "u_reset.u_core_sync.second_stage"]
   reason = "the core reset, synchronized into clk"

   # each domain's synchronized reset, taken into the other domain as a level
   [[crossing]]
   scheme = "synchroniser"
   from = ["u_reset.u_reg_sync.second_stage", "u_reset.u_core_sync.second_stage"]
   to = ["u_reset.u_reg_in_core_sync.first_stage", "u_reset.u_core_in_reg_sync.first_stage"]
   reason = "a reset synchronized in its own domain is a level held for cycles of the other clock; a plain two-flop synchronizer with no clear takes it into the other domain, so its assertion, like its release, reaches the bridge and the epoch on an edge of the receiving clock"

   # behind the synchronizers' asynchronous clear
   [[crossing]]
   scheme = "other"
   from = ["reg_rst_n"]
   to = ["u_reset.u_reg_in_core_sync.first_stage"]
   reason = "the register-port reset's asynchronous assertion reaches the first stage of its level synchronizer into clk through u_reg_sync's clear; that stage feeds only the second, so a metastable first sample has no effect"

   [[crossing]]
   scheme = "other"
   from = ["rst_n"]
   to = ["u_reset.core_pipe_n", "u_reset.u_core_in_reg_sync.first_stage"]
   reason = "the core reset's asynchronous assertion reaches the reset pipeline and the first stage of its level synchronizer into reg_clk through u_core_sync's clear; each first stage feeds only the next flop, so a metastable first sample has no effect"

Not checked
-----------

- The sign-off crossings check, which needs the top's final netlist, and with
  it the entries above.
- Release of either reset across an edge: only assertions are split. Both
  releases were synchronized in 1.2 and are now, and each reaches one first
  stage in the other domain.
- A flop that stays metastable into the next cycle, and glitches: each split
  flop settles to its old or new value at the edge.
- Gate-level simulation, the mesh adapter, the slices and ``hn_regs`` (a model
  stands for the core side), and the whole top: its bench runs a core reset and
  a register-port reset at fixed times only.
- Test mode beyond the four pin values that the crossings must carry.
- A register-port reset shorter than two ``reg_clk`` cycles: the bench holds
  it for two to five.
