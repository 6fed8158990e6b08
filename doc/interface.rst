Mastic-HN interface
===================

Mastic-HN is the home node of one quadrant. It sits beside its mesh stop, takes
coherent requests on REQ, sends snoops on SNP, takes snoop and memory responses
on two RSP-in lanes, and sends grants and memory releases on RSP out. A register
port on its own clock gives software the status, error logs and controls. Bit
numbers below are flit bit numbers, with bit 0 the least significant.

Core and line numbering
-----------------------

A core is named by a 6-bit identifier ``{cluster[2:0], position[2:0]}``, so core
``c`` is in cluster ``c / 8`` at position ``c % 8``. A line is named by its 46-bit
line address ``addr[45:0]``, the byte address bits 51 to 6.

The slice of a line is ``addr[11:9] ^ addr[14:12] ^ addr[17:15]``. In its slice a
line has the set ``addr[8:0]`` and the tag ``addr[45:12]`` (34 bits). Bits 11 to 9
follow from the slice number and the tag, so tag and set name the line.

The sharer field has a cluster mask (8 bits) and a position mask (8 bits). The
snoop set of an entry is every core whose cluster bit and position bit are both
set, less the requester. An owner has exactly one bit set in each mask.

Top-level ports
---------------

All ports but the register port are synchronous to ``clk``. Inputs are sampled
and outputs driven by registers at the port.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - meaning
   * - ``clk``
     - 1
     - in
     - north
     - core clock, 1.25 ns
   * - ``rst_n``
     - 1
     - in
     - west
     - core reset, active low, asynchronous assertion
   * - ``req_valid``, ``req_flit``
     - 1, 96
     - in
     - north
     - REQ channel
   * - ``req_credit``
     - 1
     - out
     - north
     - one REQ buffer freed
   * - ``snp_valid``, ``snp_flit``
     - 1, 80
     - out
     - north
     - SNP channel
   * - ``snp_credit``
     - 1
     - in
     - north
     - one SNP buffer freed in the mesh stop
   * - ``rspin0_valid``, ``rspin0_flit``
     - 1, 48
     - in
     - north
     - RSP-in lane 0
   * - ``rspin0_credit``
     - 1
     - out
     - north
     - one lane-0 buffer freed
   * - ``rspin1_valid``, ``rspin1_flit``, ``rspin1_credit``
     - 1, 48, 1
     - in, in, out
     - north
     - RSP-in lane 1, as lane 0
   * - ``rspout_valid``, ``rspout_flit``
     - 1, 48
     - out
     - north
     - RSP-out channel
   * - ``rspout_credit``
     - 1
     - in
     - north
     - one RSP-out buffer freed in the mesh stop
   * - ``mesh_link_up``
     - 1
     - out
     - north
     - the block is ready and credits may be exchanged
   * - ``reg_clk``
     - 1
     - in
     - west
     - register-port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - west
     - register-port reset, active low, asynchronous assertion
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 16, 32
     - in
     - west
     - register request (``reg_clk``)
   * - ``reg_ack``, ``reg_rdata``
     - 1, 32
     - out
     - west
     - register acknowledge and read data (``reg_clk``)
   * - ``err_irq``
     - 1
     - out
     - west
     - error interrupt, level
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - west
     - scan shift enable, test mode (clock gates open, resets from the pins)
   * - ``scan_in``, ``scan_out``
     - 19, 19
     - in, out
     - west
     - scan chains: 0 to 15 the slices (two each, slice ``s`` has ``2s`` and ``2s+1``), 16 and 17 the top's ``clk`` registers, 18 the ``reg_clk`` registers
   * - ``mbist_start``
     - 1
     - in
     - west
     - a rising edge starts memory BIST on every slice
   * - ``mbist_done``, ``mbist_fail``
     - 1, 1
     - out
     - west
     - BIST finished, and a macro failed

Flits
-----

REQ, 96 bits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``opcode``
     - 0 ReadShared, 1 ReadUnique, 2 CleanUnique, 3 WriteBack, 4 Evict, 5 to 7 reserved
   * - 8:3
     - ``src_id``
     - requesting core
   * - 16:9
     - ``txn_id``
     - requester's transaction number, returned in its grant
   * - 62:17
     - ``addr``
     - line address
   * - 87:63
     - reserved
     - zero
   * - 95:88
     - ``check``
     - exclusive OR of the eleven bytes of bits 87:0

SNP, 80 bits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``opcode``
     - 0 SnpInvalid, 1 SnpSharedFwd, 2 SnpUniqueFwd, 3 SnpEvict (to sharers), 4 SnpEvictOwner (to the recorded owner), 5 to 7 unused
   * - 8:3
     - ``tgt_id``
     - snooped core
   * - 54:9
     - ``addr``
     - line address
   * - 57:55
     - ``slice``
     - home transaction number, returned in the response
   * - 62:58
     - ``entry``
     - home transaction number: pending entry
   * - 65:63
     - ``epoch``
     - home transaction number: epoch
   * - 71:66
     - ``fwd_id``
     - forwards: the requester that gets the data; zero otherwise
   * - 79:72
     - ``fwd_txn_id``
     - forwards: the requester's transaction number; zero otherwise

RSP in, 48 bits a lane
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``opcode``
     - 0 SnpResp, 1 SnpRespFwded, 2 WriteDone, 3 reserved
   * - 7:2
     - ``src_id``
     - sender, covered by the check only
   * - 10:8
     - ``slice``
     - home slice
   * - 15:11
     - ``entry``
     - snoop responses: pending entry; WriteDone: hazard entry in 13:11, zero in 15:14
   * - 18:16
     - ``epoch``
     - epoch of the snoop or of the WbGo
   * - 39:19
     - reserved
     - zero
   * - 47:40
     - ``check``
     - exclusive OR of the five bytes of bits 39:0

RSP out, 48 bits
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``opcode``
     - 0 Comp, 1 WbGo, 2 WbCancel, 3 MemGo, 4 MemCancel
   * - 8:3
     - ``tgt_id``
     - the requester; for MemGo and MemCancel, the requester whose speculative read is meant
   * - 16:9
     - ``txn_id``
     - the requester's transaction number
   * - 17
     - ``unique``
     - MemGo: 1 unique, 0 shared; Comp: 1; otherwise 0
   * - 20:18
     - ``slice``
     - the granting slice
   * - 23:21
     - ``hzd_entry``
     - WbGo: hazard entry; otherwise zero
   * - 26:24
     - ``epoch``
     - the slice's epoch
   * - 39:27
     - reserved
     - zero
   * - 47:40
     - ``check``
     - exclusive OR of the five bytes of bits 39:0

A core that gets WbGo writes the line to memory with ``slice``, ``hzd_entry`` and
``epoch``, and memory returns them in WriteDone once the write is acknowledged.
Memory identifies a speculative read by requester and transaction number.

A directory victim is back-invalidated with SnpEvict when it is shared and with
SnpEvictOwner when it has an owner. A core answers SnpEvict at once in every
state. It may hold SnpEvictOwner, like a forward, only while its own ReadUnique
or CleanUnique for the line is open, because the grant that made it owner can
still be on its way. The two opcodes differ so that a sharer with an upgrade
waiting in the slice intake never holds a back-invalidation that the upgrade
waits behind.

Flit errors
~~~~~~~~~~~

An input flit whose check byte is wrong, whose reserved bits are not zero or
whose opcode is reserved is counted in ``FLIT_ERR_COUNT`` and sets
``ERR_STATUS.flit``. A flit with a reserved opcode is dropped and its credit
returned. Any other flit in error is used as received, because dropping a
response would hang its transaction; the error is fatal to coherence and
software must reset the block.

Credits and link-up
-------------------

Credits are single-cycle pulses, one per freed buffer. After a core reset both
sides hold no credits. The block raises ``mesh_link_up`` once every slice has
written its directory invalid. In the following cycles it returns 8 REQ credits
and 4 credits on each RSP-in lane, one pulse a cycle. The mesh stop then returns
at most 15 SNP credits, and its RSP-out credits as section Obligations of the
cores and the memory controller requires. While ``mesh_link_up`` is low
both sides clear their counters, and the block ignores ``req_valid``,
``rspin0_valid``, ``rspin1_valid`` and the credit inputs.

RSP in is a guaranteed sink: the block returns a lane's credit the cycle after
it takes the flit, so the mesh samples it two edges after the edge that sampled
the flit. A REQ credit is returned when the request leaves the adapter
for its slice.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The master raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block raises
``reg_ack`` when the access is done (with ``reg_rdata`` valid while ``reg_ack``
is high), the master lowers ``reg_req``, and the block lowers ``reg_ack``. The
address is a word address. Reads of unmapped addresses return zero and writes
to them are ignored.

Top registers, ``reg_addr[15:12] = 0``:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D48_0001
   * - 0x0001
     - ``CTRL``
     - RW
     - bit 0 ``mbist_start`` (write 1 to start, reads 0), bit 1 ``irq_enable`` (reset 1)
   * - 0x0002
     - ``STATUS``
     - RO
     - bit 0 ``mesh_link_up``, bit 1 ``init_done``, bit 2 ``mbist_busy``, bit 3 ``mbist_done``, bit 4 ``mbist_fail``, bits 15:8 BIST fail per slice, bits 23:16 slice ready
   * - 0x0003
     - ``ERR_STATUS``
     - RW1C
     - bit 0 ``flit`` (flit error), bit 1 ``credit`` (credit counter overflow); bits 15:8 uncorrectable entry logged, per slice (read only, cleared in the slice)
   * - 0x0004
     - ``FLIT_ERR_COUNT``
     - RO
     - bits 15:0, saturating
   * - 0x0005
     - ``EPOCH``
     - RO
     - bits 2:0

Slice registers, ``reg_addr[15:12] = 1`` and ``reg_addr[11] = 0``, slice
``reg_addr[10:8]``, register ``reg_addr[7:0]`` (with ``reg_addr[11]`` set the
address is unmapped):

.. list-table::
   :header-rows: 1

   * - register
     - name
     - access
     - fields
   * - 0x00
     - ``ECC_STATUS``
     - RW1C
     - bit 0 uncorrectable logged, bit 1 corrected seen
   * - 0x01
     - ``ECC_LOG``
     - RO
     - first uncorrectable entry: bits 8:0 set, bits 11:9 way, bits 19:12 syndrome
   * - 0x02
     - ``ECC_CORR_COUNT``
     - RO
     - bits 15:0, saturating
   * - 0x03
     - ``ECC_UNCORR_COUNT``
     - RO
     - bits 15:0, saturating
   * - 0x04
     - ``ECC_INJECT``
     - RW
     - bit 0 flip one bit, bit 1 flip two bits, bits 7:2 the first bit flipped (the second is the next one up, bit 0 after bit 63); with bit 1 set two bits are flipped whatever bit 0 says; applied to the next directory word written, then cleared
   * - 0x05
     - ``OCCUPANCY``
     - RO, write restarts the peak
     - bits 5:0 open pending entries, bits 11:8 live hazard entries, bit 12 eviction open, bits 21:16 peak of open pending entries (new in release 1.1)
   * - 0x06
     - ``REQ_COUNT``
     - RO
     - requests accepted, 32 bits, wrapping

``err_irq`` is ``CTRL.irq_enable`` AND the OR of every ``ERR_STATUS`` bit.

Peak occupancy
~~~~~~~~~~~~~~

This field is new in release 1.1. ``OCCUPANCY`` bits 21:16 hold the largest
count of open pending entries that bits 5:0 have shown since the core reset
or since the last write to ``OCCUPANCY``. The count includes the eviction
entry (bit 12), so both fields range from 0 to 32. Every read includes the
count of its own cycle in the peak, so bits 21:16 are never below bits 5:0 of
the same read.

A write to ``OCCUPANCY`` restarts the peak from the count at the time of the
write, whatever the write data. Register accesses are not ordered against
mesh traffic, so an entry that opens or closes while the write is on its way
may or may not be included. Other fields of the register do not change. The
peak is cleared to 0 by the core reset, and bits 21:16 read 0 after it until
the count rises. The register-port reset does not change the peak, but a
write that the register-port reset cuts off can be carried out once more (see
Resets).

Release 1.0 reads 0 in bits 21:16 and ignores the write. ``ID`` is the same
in both releases.

Inside the slice the rule is exact to the cycle of ``clk`` in which the
slice's register node takes the access. For this rule a request's entry opens
in cycle 4, and the eviction entry in cycle 7 of the lookup that starts the
eviction. An entry closes in the cycle before its grant is held in the slice's
RSP-out register (cycle 7 for a grant decided in the pipeline), the eviction
entry in cycle 7 of its last lookup, and an upgrade that SnpRespFwded closes
does so where its grant would have been. The count follows the pending table
two cycles late: an entry opened in cycle t is counted from cycle t+2, and an
entry closed in cycle t is counted up to and including cycle t+1. A write
taken in cycle w restarts the peak from the count of cycle w:

.. list-table::
   :header-rows: 1

   * - pending table in cycle w or w-1
     - restarted peak
     - afterwards
   * - an entry opens
     - does not count it
     - the peak rises with the count, at w+1 or w+2, if nothing closed meanwhile
   * - an entry closes
     - still counts it
     - the peak holds the higher count until the next write or core reset

The register port keeps one access open at a time, so the register node never
takes a read in the cycle after a write. The first read after a write returns
the largest count from cycle w to its own cycle.

Obligations of the cores and the memory controller
--------------------------------------------------

The home node is correct only if the agents on the mesh keep these rules.

Cores:

- A core answers SnpInvalid and SnpEvict at once in every state. It may hold
  a forward (SnpSharedFwd, SnpUniqueFwd) or SnpEvictOwner only while its own
  ReadUnique or CleanUnique for the line is open, and answers it when its grant
  or data arrives.
- A core with an open WriteBack answers every snoop of that line from its
  writeback buffer, at once except for SnpSharedFwd and SnpEvictOwner of a
  dirty line, which it answers as a dirty owner does.
- An owner that answers SnpSharedFwd while its line is dirty first writes the
  line to memory, and answers only once memory has acknowledged the write.
- An owner that has dropped a clean line answers a forward with SnpResp. An
  owner that drops a clean line sends Evict, and requests the line again only
  after that Evict's Comp.
- Read data granted shared that arrives after a SnpInvalid of the line was
  received during the read is used once and not kept. Data granted unique is
  always kept, because an invalidation received while that read was open was
  ordered before it.
- A core granted unique without data (Comp on an upgrade whose copy had been
  invalidated) holds the line unique and empty. It reads the line with
  ReadUnique only after sending Evict and receiving its Comp. While that Evict
  is open it answers forwards and SnpEvictOwner at once with SnpResp.
- After a core reset of the home node the caches of the quadrant hold no line
  homed here. The system resets or flushes them with the home node, and the
  memory controller drops its speculative reads of lines homed here, because
  the directory is lost and no MemGo or MemCancel comes for the transactions
  that the reset dropped.

Memory controller:

- It starts a speculative read for every ReadShared and ReadUnique that it
  sees on the mesh, and for no other request.
- It returns the data to the requester only on MemGo, with the granted state,
  and drops the read on MemCancel.
- Data released by MemGo includes every write that memory acknowledged before
  the MemGo arrived.
- It returns WriteDone with the slice, hazard entry and epoch of the WbGo once
  the writeback is acknowledged.

Mesh and system:

- RSP in is a guaranteed sink. The mesh and memory deliver every message
  within 2,048 cycles of sending it. ``rst_n`` is low for at least one ``clk``
  cycle and is not asserted again before ``mesh_link_up`` has risen.
- The mesh stop returns 15 RSP-out credits in the 15 cycles after
  ``mesh_link_up`` rises, one a cycle, and returns each later RSP-out credit
  at most 12 cycles after the cycle in which ``rspout_valid`` carried the flit
  that used it.
- A core does not reuse a transaction number for a read within 9,216 cycles of
  the arrival of that read's data, because the home can send MemCancel for a
  read served by forward after the requester already has its data.

Ordering
--------

Requests to one line are served one at a time, in the order in which they
reach the line's slice. REQ keeps its order to each slice, so this is the order
of the REQ channel for requests of one slice. The outcome of each pair is
fixed:

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two requests to one line
     - the second waits in the slice intake until the first transaction closes, then sees the directory that the first left
   * - a read, then the owner's WriteBack of the line
     - the read is served by forward to the owner, which answers from its writeback buffer, and the WriteBack then gets WbCancel
   * - a WriteBack, then a read of the line
     - the WriteBack clears the owner and gets WbGo, and the read waits until WriteDone, so its MemGo releases the written data
   * - an owner's Evict crossing a forward
     - the owner answers the forward with SnpResp, the home sends MemGo (or Comp for an upgrade), and the Evict then gets Comp
   * - two responses for one entry in one cycle
     - both are counted
   * - requests to different lines of one set or bank
     - each is served, in arrival order, and may be held a few cycles in the intake
   * - a miss in a full set
     - the request waits while a victim is back-invalidated, then is looked up again

The order between grants or snoops of different lines, and between slices, is
free. The order of the snoops of one transaction is free. A register access and
mesh traffic are not ordered: a counter read is a value from some cycle of the
access. BIST must be started only with no transaction open, because it takes the
link down and the directory is written invalid after it. ``mbist_done`` is
sampled high 2,568 cycles after the edge that sampled ``mbist_start`` high,
and ``mesh_link_up`` rises 259 cycles after ``mbist_done``.

Resets
------

Both resets are asserted together at power-up. Both resets low at once clear
the epoch, as at power-up, so the system holds them low together only when no
message to or from the block is in the mesh or in memory. The end of a core
reset advances the epoch unless both were low at once during it. The core
domain takes the register-port reset from its synchronizer in ``reg_clk``, so a
core reset that begins within about two ``reg_clk`` cycles after ``reg_rst_n``
rises can also count as both low.

A core reset alone (``rst_n``) returns the core domain to idle and drops every
open transaction. ``mesh_link_up`` falls within four cycles of ``rst_n``
falling. Flits taken or sent until then belong to the dropped transactions.
Both sides clear their credits, the directory is lost and written invalid
again, and the epoch advances. Responses sent before the reset carry the old
epoch and are dropped. The core reset returns every register of the core
domain, at the top and in the slices, to its reset value (``CTRL.irq_enable``
1, every other field 0), and drops a pending ``ECC_INJECT``. The register port
holds an access that arrives during the reset until the core domain is back and
then completes it.

A register-port reset alone (``reg_rst_n``) returns the bridge's ``reg_clk`` half
to idle and holds ``reg_ack`` low. The core domain is not disturbed. An access
cut off by the reset is finished or dropped in the core domain, and the bridge
takes no new request until both halves are idle. A master that still
holds ``reg_req`` when the reset ends has its access carried out again, so a
write cut off by the reset can take effect twice.
