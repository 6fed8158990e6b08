Mastic-HN integration notes
===========================

The slice partition
-------------------

``hn_slice`` is hardened once and placed eight times as ``u_slice0`` to
``u_slice7``. Every slice port is registered inside the slice, except the clock,
the reset and the static test controls. All pins stand on the north edge.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - core reset from the top's reset pipeline, active low, used synchronously
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - static test controls
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - the slice's two scan chains
   * - ``slice_id``
     - 3
     - in
     - slice number, tied at the top
   * - ``cfg_epoch``
     - 3
     - in
     - epoch, from the top; it changes only while ``rst_n`` is low
   * - ``req_valid``, ``req_flit``
     - 1, 63
     - in
     - steered request: REQ flit bits 62:0
   * - ``req_credit``
     - 1
     - out
     - one intake slot freed; the slice returns 8 each time ``cfg_ready`` rises
   * - ``rspin0_valid``, ``rspin0_flit``
     - 1, 13
     - in
     - RSP-in lane 0 as ``{epoch[2:0], entry[4:0], slice[2:0], opcode[1:0]}``, reserved opcodes removed
   * - ``rspin1_valid``, ``rspin1_flit``
     - 1, 13
     - in
     - RSP-in lane 1, alike
   * - ``snp_valid``, ``snp_flit``
     - 1, 80
     - out
     - SNP flit
   * - ``snp_credit``
     - 1
     - in
     - the column arbiter freed a buffer; it returns 4 each time the slice's ``cfg_ready`` rises
   * - ``rspout_valid``, ``rspout_flit``
     - 1, 27
     - out
     - RSP-out flit bits 26:0; the top adds the reserved bits and the check byte
   * - ``rspout_credit``
     - 1
     - in
     - the column arbiter freed a buffer; it returns 4 each time the slice's ``cfg_ready`` rises
   * - ``cfg_in_valid``, ``cfg_in_write``, ``cfg_in_ack``, ``cfg_in_addr``, ``cfg_in_data``
     - 1, 1, 1, 11, 32
     - in
     - register ring from the previous slice, or from the top for slice 0
   * - ``cfg_out_valid``, ``cfg_out_write``, ``cfg_out_ack``, ``cfg_out_addr``, ``cfg_out_data``
     - 1, 1, 1, 11, 32
     - out
     - register ring to the next slice, or back to the top from slice 7
   * - ``cfg_irq``
     - 1
     - out
     - an uncorrectable directory entry is logged
   * - ``cfg_ready``
     - 1
     - out
     - the directory has been written invalid and the slice takes requests
   * - ``bist_start``
     - 1
     - in
     - one-cycle pulse: run the March test on the ten macros
   * - ``bist_done``, ``bist_fail``
     - 1, 1
     - out
     - the last run has finished, and it found a fault

The register ring carries one access at a time. ``cfg_in_addr`` is
``{slice[2:0], register[7:0]}``. The slice whose ``slice_id`` matches performs the
access, puts read data on ``cfg_out_data`` and sets ``cfg_out_ack``; every other
slice passes the ring on unchanged, one register a slice.

``cfg_ready`` is low after every reset and during and after every BIST run, until
the directory sweep has finished. While it is low the slice clears its SNP and
RSP-out credit counts and ignores its request and response inputs, so the top
returns the slice's egress credits again, and takes its REQ credits again,
each time ``cfg_ready`` rises.

Egress columns
--------------

The SNP and RSP-out arbiters have two registered levels. The first level
serves a physical column of slices: ``{0, 4, 6}``, ``{1, 5, 7}``, ``{2}`` and
``{3}``. The second level, next to the mesh adapter, is a 4:1 round-robin
arbiter with a three-flit buffer per column. Every slice therefore sees the same
two stages between its output register and the RSP-out port register.
