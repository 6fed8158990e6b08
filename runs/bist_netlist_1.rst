Memory BIST and latency on the routed netlist of the whole block, run 1
=======================================================================

The routed top and slice of the latest full build ran in the simulator at
commit 0e09cf1, linked as they are handed off. The top's netlist instantiates
``hn_slice`` eight times (``u_slice0`` to ``u_slice7``), and every copy took
the slice's routed netlist. Cells ran on the kit's models, the memories on
``models/``, four-state from an unknown start and without timing. The two
netlists were copied into the build folder before the runs:

.. code-block:: text

   ebffbcc3a0ef  hn_slice/final/final.v
   e5e14923a055  mastic_hn/final/final.v

Both equal the hand-off copies (``hn_slice.v`` and ``mastic_hn.v``) to the byte.

BIST and grant latency
----------------------

``make check-bist-netlist`` passed in 15 s of wall time, at four simulator
threads. It runs ``+test=mbist`` and then ``+test=latency``, about 8 s each,
with a probe beside the bench that samples ``mbist_done`` and ``mbist_fail``
at every clock edge after ``rst_n`` is released. A BIST run is counted from
the rising edge of ``mbist_start``, or from the fall of ``mbist_done`` for a
run started from ``CTRL``, to the rise of ``mbist_done``.

.. list-table::
   :header-rows: 1

   * - figure
     - routed netlists
     - RTL
   * - BIST run 1, from the pin (cycles)
     - 2568
     - 2568
   * - BIST run 2, from ``CTRL`` (cycles)
     - 2566
     - 2566
   * - ``mbist_done``, ``mbist_fail`` at the end of ``mbist``
     - 1, 0
     - 1, 0
   * - cycles with either unknown after reset (``mbist``, ``latency``)
     - 0, 0
     - 0, 0
   * - grant latency, worst of eight slices (cycles)
     - 12
     - 12

Every slice's upgrade took 12 cycles. The RTL column comes from the same
script run by hand on the RTL files in place of the netlists. The check fails
below 2560 cycles a run, the ten operations of March C- on each of the 256
directory words. The same check passed on the placed netlists of that build
(``2_place.v`` of both levels, ``4f21a32b4f2b`` and ``4ce957645404``) with
the same figures, in 15 s, and its self-test passed on them in 43 s.

Self-test
---------

``make check-bist-netlist-selftest`` passed in 45 s. It ties one memory pin
low in a renamed copy of the slice netlist and gives that copy to one slice
instance of a copy of the top's netlist. Bit 17 of ``wd_in`` on
``g_dir[3].u_sram.u_macro`` in ``u_slice5``, and bit 7 of ``addr_in`` on
``g_dir[6].u_sram.u_macro`` in ``u_slice2``, both failed the first BIST run
after 2568 cycles, and the probe named the copy that holds the fault:

.. code-block:: text

   BIST PROBE run 1: 2568 cycles, from cycle 699 to 3267, mbist_fail 1, slices failing 00000100 (u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7)
   BENCH FAIL cycle 3267: mbist_fail is high
   FAIL bist_netlist: +test=mbist: BENCH FAIL cycle 3267: mbist_fail is high
   FAIL bist_netlist: +test=mbist: mbist_fail high in 1 cycles, 1 at the end, failing copies: u_slice5
   FAIL bist_netlist: +test=mbist: 1 BIST runs ended, expected 2
   caught bist-address: FAIL bist_netlist: +test=mbist: mbist_fail high in 1 cycles, 1 at the end, failing copies: u_slice2

The other cases are a top whose ``mbist_done`` is left undriven (unknown at
the first sampled cycle), a top with no slice netlist linked, a missing
netlist, a simulator that exits with an error and one that hangs past the
time-out.

Activity files
--------------

``make activity`` ran the peak-load check on the RTL and then, for each
candidate, one whole run on the netlists that samples the valid bit of every
mesh lane at each clock edge and one run that dumps the top's nets and those
of each slice copy, one level deep, over the window. The dumps are VCD in the
form that the IR flow reads (``mastic_hn_tb/dut`` and its slice instances),
in ``build/checks/activity``. The whole run of each candidate passed the
bench.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mbist``
     - ``storm``, peak-load window
     - ``storm``, busiest SNP window
   * - window (ns)
     - 878.125 to 2128.125
     - 370.625 to 1620.625
     - 686.875 to 1936.875
   * - cycles
     - 1000
     - 1000
     - 1000
   * - one-bit nets, of which never toggling
     - 338,581, 301,420
     - 338,581, 289,799
     - 338,581, 302,803
   * - toggles
     - 3,429,127
     - 4,453,147
     - 4,364,458
   * - ``fakeram_256x128`` enabled
     - 100.0%
     - 1.7%
     - 0.1%
   * - SNP valid
     - 0.0%
     - 74.7%
     - 100.0%
   * - RSP-in lane 0, lane 1 valid
     - 0.0%, 0.0%
     - 37.1%, 37.1%
     - 49.7%, 49.7%
   * - RSP-out valid
     - 0.0%
     - 19.8%
     - 1.2%
   * - dump size
     - 28.7 MB
     - 34.7 MB
     - 33.5 MB

The peak-load check picks each window by memory power, which suits the BIST
but not the storm. In the storm's window the SNP lane is busy in 74.7% of the
cycles, because the window opens 253 cycles before the storm's busiest 1000
SNP cycles, while the lines are still being read. ``make activity`` therefore fails on the storm, which
must fill at least 90% of its window on SNP:

.. code-block:: text

   FAIL activity: storm: the SNP lane is busy in 74.7% of the window, below 90%

With ``ACTIVITY_WINDOWS=storm=lane:snp`` the storm's window is its busiest
1000 SNP cycles, where SNP carries a flit in every cycle, and the target
passed. The RSP-in lanes never exceed 50% each in any 1000 cycles of the
storm. The bench answers in pairs, one flit on each lane in the same cycle,
and every snoop gets exactly one answer, so while SNP sends one flit a cycle
the two lanes together carry one answer a cycle. Saturated RSP-in lanes would
need two snoops a cycle, which the block cannot send. The check asks only
that the RSP-in lanes carry at least 90% as many flits as SNP.

Each storm window still has more toggles than the BIST window, 4.45 and 4.36
million against 3.43 million, while the BIST window holds the memory power
(258.6 against 4.6 mW in the peak-load check).

Wall time
---------

The machine was shared, with a load average of 20 to 22 on 15 cores during
these runs. The simulator ran at four threads throughout.

.. list-table::
   :header-rows: 1

   * - target
     - wall time
   * - ``make check-bist-netlist`` (routed or placed netlists)
     - 15 s
   * - ``make check-bist-netlist-selftest`` (routed or placed netlists)
     - 45 s
   * - ``make activity`` (both candidates)
     - 2 min 35 s
   * - ``make activity ACTIVITY_WINDOWS=storm=lane:snp`` (storm alone)
     - 2 min 7 s
   * - ``make activity-selftest``
     - 58 s

Of the time of ``make activity``, reading each dump back takes about 23 s and
the peak-load check on the RTL 5 s. On the placed netlists that CI gives, the
BIST check took 15 s and its self-test 43 s.

Not checked
-----------

The dumps were not yet read by the IR flow itself. They are written by the
same probe as the IR check's own dump, with the same scope. The BIST check
was not run on a synthesized top netlist, in which the slices are black
boxes. Timing was not simulated, since the cells ran without their specify
blocks.
