Stand-alone constraints, run 1
==============================

The constraints of both levels count their port budgets from a register that
``at_mean_arrival`` of the sign-off installation picks while they are read, so
the files that integration received could not be read without it. The hand-off
now carries one stand-alone file for each level, mode and corner, in which that
register is named, beside the source constraints (``sdc/`` and ``sdc/source/``
of each level in ``make handoff``, all listed in its manifest).

Each file is written by a session that reads the final netlist, the parasitics
that the level's sign-off run extracted at that corner, and the source
constraints with ``at_mean_arrival``, and then writes the constraints as read
(``make standalone-sdc``). The session first checks that the sign-off run read
this layout (the hash of ``final.def`` in its ``report.json``). The register
differs from corner to corner, as it does in the sign-off run, so a mode has
three files:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - reference of the clk ports
     - reference of the reg_clk ports
   * - hn_slice
     - SS
     - ``u_dir_pipe.s6_code[235]``
     -
   * - hn_slice
     - TT
     - ``u_dir_pipe.s8_set[3]``
     -
   * - hn_slice
     - FF
     - ``u_dir_pipe.s6_code[182]``
     -
   * - mastic_hn
     - SS
     - ``u_rsp_column2.in_credit``
     - ``u_bridge.addr_q[3]``
   * - mastic_hn
     - TT
     - ``u_snp_column1.buffer[0][2][28]``
     - ``u_bridge.hold_wdata[20]``
   * - mastic_hn
     - FF
     - ``u_snp_column1.buffer[1][3][8]``
     - ``u_bridge.hold_addr[4]``

The registers are the same in the three modes. The slice's files hold 624 port
delays with a reference pin and the top's 912. Values are in ps and fF, as in
the source constraints, and each file starts with ``set_units -time ps
-capacitance fF``, so that a session in other units warns.

The check
---------

``make check-sdc`` times each file on the final netlist and the sign-off
run's parasitics in a session that never loads the sign-off installation's
``sdc.tcl``, and fails if the file sources anything or calls
``at_mean_arrival``. It compares WNS and worst hold with the sign-off run's
figures for that mode and corner (``report.json`` of the run), and the slack
of every port with the writing session, each within 1 ps.

The sessions run in the open timer. The router's timer gave 46.1 ps of setup
slack on the slice (func, SS) on the same netlist, parasitics and constraints,
where the sign-off run and the open timer give 51.1 ps, because its delay
calculation differs (14.8 against 18.2 ps at the clock port alone). The
parasitics must also be the sign-off run's. With the router's own SPEF the
open timer gives 48.7 ps, and ``at_mean_arrival`` picks another register
(``s6_code[241]``). Two further inputs were needed to reach the sign-off
figures:

- The sign-off run reads its own copies of the kit's sequential libraries,
  which it leaves in its ``liberty`` folder. With the kit's own libraries
  the slice's shift files gave +9.4 instead of +4.2 ps of hold at FF (+15.9
  instead of +10.0 at TT) and 3.2 ps more setup slack than the sign-off run. The sessions read those copies where the run left them (three
  for the slice, none for the top).
- The top's sign-off run was not part of this build folder. Its
  ``report.json`` and parasitics were copied from the release build, whose
  ``final.def`` has the same hash as this one (``095ce8652ee9``).

Results
-------

``make check-sdc STANDALONE_JOBS=4`` passed in all 18 sessions at commit
b130306, on the layouts and sign-off runs of "hn_slice sign-off, run 2" and
"make signoff from a clean checkout, run 3 of the top". Writing took 18 sessions of 56 to 140 s
on one thread each, four at a time, and checking as many again, 16 minutes in
all. Every figure equals the sign-off run's to the femtosecond, and every
port's slack equals that of the writing session.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - hn_slice
     - func, mbist
     - +51.140
     - +18.483
     - +266.404
     - +4.189
   * - hn_slice
     - shift
     - +8801.140
     - +18.483
     - +9016.405
     - +4.189
   * - mastic_hn
     - func, mbist
     - +150.910
     - +22.948
     - +468.614
     - +7.142
   * - mastic_hn
     - shift
     - +689.189
     - +22.948
     - +951.935
     - +7.142

Slack in ps, the same for the stand-alone file and the sign-off run. The TT
sessions match as well (slice +193.184 and +9.984 ps, top +389.037 and
+12.070 ps in func).

``make check-sdc-selftest`` passed. It refused a copy of the top's func SS
file without the reference of ``rspin0_credit``, whose setup slack fell from
+621.1 to +108.4 ps and took the WNS with it, a copy that sources ``sdc.tcl``,
and a missing sign-off report:

.. code-block:: text

   caught reference-removed: FAIL check_sdc: mastic_hn/func_SS: port rspin0_credit setup slack +108.425 ps stand-alone, +621.072 ps with the source constraints
   caught sourcing: FAIL check_sdc: mastic_hn/func_SS: check_func_SS exited 1: check standalone: FAIL build/standalone/selftest/sourcing.sdc sources a file or calls at_mean_arrival on 1 lines
   caught no-signoff: FAIL check_sdc: mastic_hn: sign-off report build/standalone/selftest/no_signoff/mastic_hn/report.json unreadable

Open
----

The stand-alone files need the sign-off runs, while ``make signoff`` builds
the hand-off before them, so from a clean build it now stops at the hand-off
until the hand-off moves after the two sign-off runs. The hand-off still ships
the router's SPEF, which reads 2.4 ps less setup slack on the slice than the
sign-off run's extraction.

``make handoff`` ran with each layout and view file held as made (``make -o``),
since a full rebuild was not wanted. It gave 36 files with their checksums,
among them the 18 stand-alone and 8 source constraint files, the same before
and after the last run of the check. Not run: any
sign-off run, and the stand-alone files in a timer other than the two above.
