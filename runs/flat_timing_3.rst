Flat timing and the slice models, run 3
=======================================

Run 2 (``runs/flat_timing_2.rst``) left two of the project's checks failing
on the layouts of release candidate 70a76d2: flat hold at FF was -2.7 ps at
the output ``rspin0_credit``, and the slice's timing views were optimistic
against flat timing at up to 2,039 slice pins a session, by at most 2.7 ps.
This run changed how the views are written and how the top's flow repairs
port hold, rebuilt the top, and timed it again. The slice's layout did not
change (DEF ``3320bb8b…`` as before).

Views with a margin
-------------------

The arcs as written lump the top's net at each output pin, so the edge that a
view gives at the pin is slower than the edge that flat timing finds at the
first top cell, and the top's first cell reads slower. A single table cannot
be pessimistic for both setup and hold. ``scripts/view_margin.py`` therefore
keeps every clock-to-output arc with its delays raised by the margin and
writes it again with them lowered by it, so that late timing takes the raised
arc and early timing the lowered one. Every setup and hold constraint is
raised by the margin. Clock-tree, pulse-width and period arcs are unchanged,
and an arc of any other kind stops the build. The margin is 5 ps, about
twice the worst optimism of run 2 (``VIEW_MARGIN_PS`` in ``flow/flow.mk``).
Each view still comes from a session with one corner loaded, from
constraints without ``set_driving_cell``.

On the layouts of run 2, before the top was rebuilt, the widened views left
no optimistic pin in func at SS and FF (``boundary_compare.py`` over
2,459 pins of eight copies a session).

Port hold in the top's flow
---------------------------

The constraints give every port budget against ``at_mean_arrival``. While
the flow has both corners loaded it takes one register for both, where
sign-off and the stand-alone constraints take one register a corner. On
``rspin0_credit`` at FF the flow's register (``u_drop1.out_data[88]``)
shared 34.4 ps of common clock path with the launching register
``u_adapter.lane_credit[0]``, and sign-off's (``u_snp_column1.buffer[1][3][8]``)
7.2 ps, so the flow read +24.3 ps where flat timing reads -2.7 ps. Repair in
the clock-tree and routing stages of the top now sees output hold with 30 ps
more (``output_hold_margin``), which is as if no common path were credited.

The first rebuild had the output margin only. Sign-off (``--only
slack,electrical``) then failed hold at FF by 1.6 ps on an input:

.. code-block:: text

   fail hold/func/FF: -0.00157 ns (at least 0), mbist_start to u_mbist.pin_q$_DFF_P_/D; 1 of 15920 endpoints miss

The input's launch counts from the early clock arrival at the reference
register, 278.2 ps in sign-off against 271.5 ps in the flow. Input hold is
now repaired with 15 ps more (``input_hold_margin``). Both margins apply only
to the mesh and west ports of ``clk`` and only while the flow repairs; the
committed constraints are unchanged.

Results
-------

Second rebuild, from the work tree of commits 410471f and 216f939 at eight
threads: top DEF ``1e4caa89…``, netlist ``eb042890…``. The top has 2,447
hold cells against 2,444 before. ``rspin0_credit`` now runs through six
delay cells and has +140.2 ps of hold at FF and +278.4 ps of setup at SS,
flat.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (70a76d2 layouts)
     - this run
   * - sign-off slack, setup (``--only slack,electrical``)
     - +150.9 ps
     - +164.7 ps
   * - sign-off slack, hold
     - +7.1 ps
     - +3.4 ps (``scan_in[17]`` at FF)
   * - flat setup, SS
     - +78.6 ps
     - +78.6 ps
   * - flat hold, FF
     - -2.7 ps (``rspin0_credit``)
     - +5.2 ps
   * - flat hold, SS
     - +20.5 ps
     - +20.5 ps
   * - optimistic view pins, worst session
     - 2,039
     - 0

Boundary slack of the top's paths into and out of the slice copies, with the
views and flat (ps), from ``make flat-boundary``:

.. code-block:: text

    mode corner into setup view     flat  into hold view     flat  out setup view     flat   out hold view     flat optimistic  verdict
    func     SS          +164.8   +175.8           +88.5    +94.5          +164.8   +175.8           +66.3    +70.7          0  pass
    func     FF          +594.6   +598.8           +39.0    +44.9          +630.6   +641.3           +29.6    +33.9          0  pass
   shift     SS         +8557.4  +8561.6           +88.5    +94.5         +8293.2  +8301.5           +66.3    +70.7          0  pass
   shift     FF         +8963.6  +8967.8           +39.0    +44.9         +8818.2  +8826.4           +29.6    +33.9          0  pass

The stand-alone constraints of the flat sessions were written from the
sign-off slack run of this layout. The whole sign-off runs of this layout
are those of the release build (``runs/release_1_0.rst``).
