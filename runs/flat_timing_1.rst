Flat timing across the levels, run 1
====================================

The sign-off runs time each level alone, the top with every slice by its
timing view. This run times the routed top with all eight slice copies in
place. One layout tool session for each mode and corner links the top's
netlist with the slice's, keeps the slice copies as hierarchy so that each
copy takes the slice's own SPEF (``read_spef -path u_sliceN``), and reads the
top's SPEF and the mode's top constraints. Clocks are propagated, with 5%
derates early and late on cells and wires and 10% on the memories, as the
slice's constraints give them. Paths are timed flat across the slice
boundary.

It ran as ``make flat-timing FLAT_JOBS=1`` at commit baa5feb with
uncommitted flat-timing scripts. The six sessions ran one after another on
four threads each and took 37 to 53 s apiece and 4.5 minutes in all, for
324,178 cell instances. The inputs were copies of the routed slice and top
built at 11:10 and 11:12 that day, the top finished on the views of that
slice:

.. code-block:: text

   ebffbcc3a0ef  hn_slice/final.v
   0a1d7945113c  hn_slice/final.spef
   9bba87e48c01  mastic_hn/final.v
   da904be2ccec  mastic_hn/final.spef

Every driver with a load was annotated. The 3,832 drivers without
parasitics are the unused carry outputs of adders. All 58,812 register clock
pins are reached by a clock, and every query of the constraints matched.

Results
-------

All slacks are positive in every mode and at both corners (in ps). A
boundary path passes a port of a slice copy. Insertion is the latest clock
arrival at a register clock pin, and skew is the spread of these arrivals
over the flops of the top and every copy.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - boundary setup
     - boundary hold
     - clk insertion
     - clk skew
     - reg_clk skew
   * - func
     - SS
     - +78.6
     - +18.4
     - +204.9
     - +75.6
     - 527.8
     - 48.0
     - 3.5
   * - func
     - FF
     - +483.6
     - +5.2
     - +628.5
     - +21.4
     - 350.4
     - 46.9
     - 3.8
   * - shift
     - SS
     - +711.9
     - +18.4
     - +8367.6
     - +75.6
     - 527.8
     - 48.0
     - 3.5
   * - shift
     - FF
     - +961.1
     - +5.2
     - +8879.0
     - +21.4
     - 350.4
     - 46.9
     - 3.8
   * - mbist
     - SS
     - +78.6
     - +18.4
     - +204.9
     - +75.6
     - 527.8
     - 48.0
     - 3.5
   * - mbist
     - FF
     - +483.6
     - +5.2
     - +628.5
     - +21.4
     - 350.4
     - 46.9
     - 3.8

TNS is zero everywhere. The worst setup path lies inside every slice copy
(``u_pend.entry_open[28]`` to ``u_snoop.next_address[41]``), and so does the
worst hold path at FF (``u_dir_pipe.s5_bank_copy[7]`` to
``u_dir_pipe.s7_code[52]``). The worst boundary paths at FF are the hold
paths out of a slice into the return columns:

.. code-block:: text

   check  through    slack   launch  capture     skew  startpoint -> endpoint
   hold   out         21.4    312.0    320.3      8.3  u_slice1/cfg_ready$_SDFF_PP0_/QN -> u_return1.out_data[9]$_DFF_P_/D
   hold   out         23.1    306.4    322.7     16.3  u_slice5/cfg_ready$_SDFF_PP0_/QN -> u_return1.out_data[10]$_DFF_P_/D

Flat against each level alone
-----------------------------

The same copies were timed once more in one-off sessions of each level
alone, the top with the slice's SS and FF views. Paths inside one level
match within 0.1 ps. The boundary hold path out of ``u_slice1`` is 0.6 ps
worse flat at both corners, the difference between the slice view's output
arc and the real path.

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - level alone
     - flat
   * - slice, ``entry_open[28]`` to ``next_address[41]`` (setup)
     - SS
     - +78.5
     - +78.6
   * - slice, worst of the level alone (setup, port ``cfg_epoch[1]``)
     - SS
     - +43.8
     - over +207
   * - slice, ``s5_bank_copy[7]`` to ``s7_code[52]`` (hold)
     - FF
     - +5.1
     - +5.2
   * - top, ``req_read[1]`` to ``req_buffer[3][34]`` (setup)
     - SS
     - +198.9
     - +198.9
   * - top, ``lane_flit_q[26]`` to ``lane_flit_q[12]`` (hold)
     - FF
     - +7.9
     - +7.9
   * - ``u_slice1/cfg_ready`` to ``u_return1.out_data[9]`` (hold)
     - SS
     - +76.2
     - +75.6
   * - ``u_slice1/cfg_ready`` to ``u_return1.out_data[9]`` (hold)
     - FF
     - +22.0
     - +21.4
   * - top output ``rspout_flit[45]`` (setup)
     - FF
     - +496.4
     - +483.6
   * - top output ``snp_flit[38]`` (hold)
     - SS
     - +41.4
     - +18.4

The slice's worst path alone is the ``cfg_epoch`` input against its 650 ps
budget. Flat, the real path from ``u_reset.epoch[1]`` is not among the eight
worst boundary paths, all over +207 ps, so that budget is conservative by
more than 160 ps.

The two port paths of the top are worse flat for a reason outside the
layout. The top's constraints count the port budgets from the register that
``at_mean_arrival`` picks. Alone, that is a register of the top, and flat it
is a slice flop (``u_slice7/u_pend.g_entry[31].address[13]`` at SS and
``u_slice3/u_dir_pipe.s7_code[291]`` at FF), whose clock path leaves the
top's tree near the root. The port paths then lose most of their
reconvergence credit, 11.4 ps flat against 33.3 ps alone on ``snp_flit[38]``.
For the ports the figures of the top alone stand.

Clock insertion and skew
------------------------

One tree from the ``clk`` port feeds all levels. The mean insertion of each
copy's flops lies within 6 ps of the top's own at SS and 7 ps at FF, and the
spread over all 58,589 flops is 48.0 ps at SS and 46.9 ps at FF. The ten
memory clock pins of each copy are reached earlier than most flops (352.9 to
492.6 ps at SS, 224.3 to 322.4 ps at FF), so the spread with them is
174.9 ps at SS and 126.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - clk flops
     - SS min
     - SS mean
     - SS max
     - FF mean
   * - top (7,237)
     - 484.9
     - 501.4
     - 510.9
     - 322.1
   * - each copy (6,419)
     - 479.8 to 490.2
     - 496.3 to 506.7
     - 517.4 to 527.8
     - 315.1 to 327.8

On the worst boundary paths launch and capture differ by -6.5 to +16.3 ps.
At FF the capture register of each of the eight worst hold paths out of a
slice is 1.1 to 16.3 ps later than the launch register. ``reg_clk`` reaches
only the top's 143 bridge registers, with 3.5 ps of skew at SS and 3.8 ps at
FF.

What was and was not run
------------------------

``make flat-timing-selftest`` passed. It showed the run refusing a func
constraint copy with the clock cut to 1000 ps (setup -171.4 ps), missing
inputs, a session out of time, damaged session outputs, and input copies
whose slice and top do not belong together or whose stage was still
running. The six sessions were also run two at a time on two threads each,
and gave the same reports, at 62 to 65 s a session and 191 s in all.

The inputs check came from a failure. An earlier run of two at a time
copied a slice rebuilt at 11:10 beside the top of 10:43, while the top was
being rebuilt, and its figures were discarded. The copy is now taken only
when both levels are finished and the top's last stage read the views of
the copied slice. A run before that, on the slice of 10:29 and the top of
10:43, also passed in every session.

Not run: the typical corner, the default of two sessions at a time on four
threads each, and any sign-off run. The one-off level-alone sessions of the
comparison are not part of the make targets.
