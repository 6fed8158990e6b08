hn_slice placement, runs 4 to 6
===============================

Run 4 placed the slice from the RTL of commit 35ee200 under the current
functional constraints (slow corner, 5% OCV, 40 ps setup uncertainty, ideal
clocks). It failed the placement floor of -62 ps by 25 ps:

.. code-block:: text

   check setup: FAIL worst slack -0.087 ns below -0.062 ns

Two groups of paths were under zero. The worst ran through the whole of
cycle 6, from the syndrome registers through the column decode, the corrected
tag compare, the lowest-hit priority and the 4:1 select of the 128-bit word
pair, about 26 cells deep:

.. code-block:: text

   125.1  125.1 ^ u_dir_pipe.s6_syndrome[59]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
    65.2 1063.0 v rebuffer2594/Y (INVx1_ASAP7_75t_L)
    71.6 1229.5 v _42644_/Y (AO33x2_ASAP7_75t_L)
    43.6 1273.0 v _42645_/Y (AO331x1_ASAP7_75t_L)
                 -87.4   slack (VIOLATED)  u_dir_pipe.s7_primary_pair[81]

The second group started at ``u_pend.replay_valid``. It picked the candidate
set, which fed the same-set compare, the accept decision, the pop and then
the select of the intake head (-63 ps into ``u_intake.head_flit``, -56 ps into
``u_pend.free_entry``, -30 ps into ``u_intake.head_hazard_vector``). The error
counts of cycle 6 (-59 ps), the read select of cycle 5 with 512 loads on
``s5_address[0]`` (-25 ps) and the BIST compare with 1,116 loads on
``compare_value`` (-25 ps) were also short.

RTL changes
-----------

The function, the stage count and the role of each cycle are unchanged. The
latency run still reports 12 cycles and the workload run 1000 requests per
1000 cycles.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``hn_dir_pipe.sv``, cycle 4
     - The head and the replay are checked against cycles 5 to 8 separately, and ``replay_valid`` only picks between the two results.
   * - ``hn_dir_pipe.sv``, cycle 5
     - 32 copies of the bank bit (``s5_bank_copy``) drive the read select, 16 bits each. The raw tag is compared here and reduced to the OR of the check columns of the differing bits (``s6_tag_column``).
   * - ``hn_dir_pipe.sv``, cycle 6
     - A hit needs only the syndrome against ``s6_tag_column``. The hit, victim and log ways are one-hot and select with AND-OR. A second copy of the syndrome (``s6_syndrome_copy``) feeds the error class. The check bits of the new tag are formed here.
   * - ``hn_dir_pipe.sv``, cycle 7
     - The eight corrected entries are registered (``s7_code``), and the word pair and the error counts are formed in cycle 7.
   * - ``hn_secded_dec.sv``
     - The error class comes from the syndrome weight, and the correction mask is an output.
   * - ``hn_intake.sv``
     - The head select uses the queue count, since the head registers load only on ``head_load``. The reservation of the cycle is merged after the slot select.
   * - ``hn_pend.sv``
     - The next free entry is found with and without the current allocation, which picks one at the end.
   * - ``hn_mbist_collar.sv``
     - Each read word is reduced to all-zero and all-one flags before the expected value picks one.

The new hit, the decoder and the one-hot victim were proved equal to the
old expressions with a SAT miter outside the repository. The miter failed as
it should when the tag-flip term was removed.

Run 5 placed this RTL with the flow of run 4. The worst slack was +13 ps.
Intermediate netlists with part of these changes placed between -12 ps and
+76 ps, with the worst path moving between cycles 5 and 6 and the BIST
compare, so placement noise on this block is about 50 ps.

Setup repair
------------

Run 6 adds a setup repair to the placement stage, aimed at 0.1 ns of slack.
It sizes cells, swaps pins and changes thresholds, and inserts no buffers.
Buffering had put an inverter pair on the link to ``scan_out[0]``, which
the floorplan check does not follow. It resized 2,880 cells and added no
cells, and the SLVT share went from 3.4% to 6.4%. The worst path is now a port
path whose input delay comes from the block budget:

.. code-block:: text

   650.0  650.0 ^ input external delay
     8.1  658.1 ^ cfg_epoch[0] (in)
   ...
                 94.3   slack (MET)  u_pend.entry_acks[201]

The worst register-to-register path has 166 ps (``u_pend`` entry address to
``u_dir_pipe.s7_victim_fields``), and cycle 6 into ``s7_hit_fields`` has
323 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
     - run 6
   * - worst setup slack (ns)
     - -0.087
     - 0.013
     - 0.094
   * - total negative slack (ns)
     - -1.634
     - 0.000
     - 0.000
   * - worst hold slack, ideal clocks (ns)
     - -0.008
     - -0.008
     - -0.008
   * - flip-flops after synthesis
     - 5,987
     - 6,419
     - 6,419
   * - cells with taps and end caps
     - 34,079
     - 33,283
     - 33,283
   * - cell area with macros (um²)
     - 16,319
     - 16,404
     - 16,417
   * - SLVT share of cells
     - 2.6%
     - 3.4%
     - 6.4%

In run 6 every flow check and every floorplan check passed, and the
equivalence check proved the placed netlist equal to the RTL. The testbench
passed all eleven runs in Verilator on the changed RTL. The shift and mbist
modes, the fast corner, the clock tree, routing and the early sign-off run
were not run here.
