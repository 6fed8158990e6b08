Flat timing across the levels, run 2
====================================

Run 2 times the same routed slice and top as the top's sign-off run 3, flat
and with the slice's timing views, and takes the port budgets from the
registers that the top's sign-off run timed against. It ran as ``make
flat-timing FLAT_JOBS=1 PNR_THREADS=4`` and ``make flat-boundary FLAT_JOBS=2
PNR_THREADS=2`` from the work tree that became commit 0701c07. The six flat
sessions took 30 to 33 s each, the six sessions with the views 2 to 3 s. The
inputs were copies of the layouts of the top's sign-off run 3:

.. code-block:: text

   ebffbcc3a0ef  hn_slice/final.v
   0a1d7945113c  hn_slice/final.spef
   e5e14923a055  mastic_hn/final.v
   d91497b6560e  mastic_hn/final.spef

Port references
---------------

In run 1 and in the make signoff run of the top's sign-off run 3 the flat
run read the top's source constraints, so ``at_mean_arrival`` picked the reference register among the
flops of the top and of every slice copy (a register inside ``u_slice3`` at
FF). The flat and view sessions now read the top's stand-alone constraints
("Stand-alone constraints, run 1"), which name the registers of the top's sign-off run:
``u_rsp_column2.in_credit`` at SS and ``u_snp_column1.buffer[1][3][8]`` at
FF for clk, ``u_bridge.addr_q[3]`` and ``u_bridge.hold_addr[4]`` for reg_clk.
Every flat session also writes the slack of each top port (``ports.tsv``).

The hold margin of the output ``rspin0_credit`` at FF, the same in the three
modes (ps):

.. list-table::
   :header-rows: 1

   * - run
     - timer, parasitics
     - reference register
     - hold
   * - flat, in the make signoff run of the top's sign-off run 3
     - router's, router's SPEF
     - ``u_slice3`` flop (computed flat)
     - +0.3
   * - flat, this run
     - router's, router's SPEF
     - ``u_snp_column1.buffer[1][3][8]``
     - -2.7
   * - top with the slice's views, this run
     - router's, router's SPEF
     - ``u_snp_column1.buffer[1][3][8]``
     - -2.7
   * - top's sign-off run 3 (``check-sdc``)
     - open, sign-off's extraction
     - ``u_snp_column1.buffer[1][3][8]``
     - +27.0

Before, the flat table of that make signoff run read +0.3 ps of hold at FF
in every mode. Now the FF sessions fail on this port:

.. code-block:: text

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold  ...  verdict
    func      SS      +78.6        0.0     +20.5       0.0          +162.8          +74.1  ...     pass
    func      FF     +465.6        0.0      -2.7      -2.7          +615.3          +28.4  ...     FAIL
   shift      FF     +950.1        0.0      -2.7      -2.7         +8840.7          +28.4  ...     FAIL
   mbist      FF     +465.6        0.0      -2.7      -2.7          +615.3          +28.4  ...     FAIL

The +7.1 ps of the top's sign-off run is its worst hold anywhere, not this
port's. At SS the port has +29.2 ps flat and +64.6 ps in the sign-off run.

The path runs from ``u_adapter.lane_credit[0]`` through one inverter to the
port, all in the top, so flat and the top alone agree exactly in one timer.
The difference to the sign-off run is in the reference. For the hold
requirement of an output delay, the router's timer takes the late arrival at
the reference register (317.1 ps, derate included) and credits the common
clock path (7.2 ps), while the open timer of the sign-off run takes the early
arrival (276.4 ps on the same parasitics) and no credit. The router's reading
counts the port as an internal hold check would, with the neighbor's capture
clock as late as the reference register's can arrive, so the flat figure of
-2.7 ps is the true margin against a budget of 0 ps.

Boundary slack with the views
-----------------------------

``make flat-boundary`` times the top with the slice's SS and FF views in the
router's timer, on the same parasitics and constraints as the flat run, and
compares the slack through each data pin of every copy with the flat slack
through the same pin (clock pins aside). The worst slacks of each kind agree
within 2.9 ps (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - into setup, views / flat
     - into hold
     - out setup
     - out hold
   * - func, mbist
     - SS
     - +162.0 / +162.8
     - +83.1 / +84.1
     - +162.0 / +162.8
     - +74.0 / +74.1
   * - func, mbist
     - FF
     - +615.9 / +615.3
     - +38.5 / +39.3
     - +623.1 / +623.4
     - +28.5 / +28.4
   * - shift
     - SS
     - +8529.7 / +8529.0
     - +83.1 / +84.1
     - +8345.3 / +8348.2
     - +74.0 / +74.1
   * - shift
     - FF
     - +8954.9 / +8954.3
     - +38.5 / +39.3
     - +8838.0 / +8840.7
     - +28.5 / +28.4

Pin by pin the views are optimistic in about 2,000 of the 4,918 pin checks of
each session, by 0.6 ps at the median:

.. list-table::
   :header-rows: 1

   * - check
     - optimistic pins, SS
     - worst, SS
     - optimistic pins, FF
     - worst, FF
   * - output hold
     - 919 of 1,284
     - 2.7 ps (``u_slice1/scan_out[0]``)
     - 1,039 of 1,284
     - 1.5 ps
   * - input setup
     - 894 of 1,175
     - 0.8 ps
     - 895 of 1,175
     - 0.8 ps
   * - input hold
     - 152 of 1,175
     - 0.9 ps
     - 103 of 1,175
     - 0.3 ps
   * - output setup
     - 1 of 1,284
     - 0.0 ps
     - 2 of 1,284
     - 0.0 ps

On the output hold path of ``u_slice1/scan_out[0]`` at SS the view gives a
transition of 126.9 ps at the pin for the 21.4 fF that the pin drives, where
flat the transition at the first top load, behind the top's wire, is 114.4 ps.
The slower edge adds 1.9 ps to that buffer, and the view's arrival is 0.6 ps
later, which is the 2.7 ps. The view lumps the top's load at the pin, so the
wire that shields the slice's driver is missing from the arc. On the input
side the arrival at the pin agrees within 0.1 ps (``u_slice0/req_flit[3]``),
so the 0.7 ps there lie in the view's setup arc, which was not traced further.
A view written from constraints without the outputs' ``set_load`` gave the
same figures, so that load is not the cause. The views were not changed,
because that changes the top's layout.

``make flat-timing-selftest`` passed after the change, refusing the cut clock
period (setup -171.4 ps), missing inputs, a session out of time, damaged
outputs and unfit input copies as before. ``make flat-boundary-selftest``
passed, refusing an optimistic view, a pin timed only flat and an unfinished
session. Not run: the typical corner flat, and any sign-off run.
