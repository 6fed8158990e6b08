Mastic-HN specification
=======================

Mastic-HN is the coherence directory home node of one quadrant of a 64-core
server processor. It keeps a sparse directory of the lines homed in the
quadrant, grants ownership without moving data, serves an upgrade by
invalidating the other sharers with no memory read, lets owners forward dirty
lines straight to requesters, and orders its grants against those forwards and
against writebacks to memory. Eight address-interleaved slices (``hn_slice``,
instances ``u_slice0`` to ``u_slice7``) do the directory work. The top
(``mastic_hn``) holds the mesh adapter, address steering, the SNP and RSP-out
egress arbiters, the register port and the memory BIST controller. The block is
built in ASAP7 and runs at 800 MHz (1.25 ns) at SS, 0.63 V, 100 C.

Ports, flit formats, registers and reset behaviour at the pins are given in
the Mastic-HN interface document. The slice's own ports are in the Mastic-HN
integration notes.

Protocol
--------

Requests and messages
~~~~~~~~~~~~~~~~~~~~~

The home node serves five requests from the cores: ReadShared, ReadUnique,
CleanUnique (the upgrade), WriteBack and Evict. The memory controller receives
every ReadShared and ReadUnique from the mesh at the same time as the home and
starts a speculative read. It returns data to the requester only when the home
releases that read.

.. list-table::
   :header-rows: 1

   * - channel
     - message
     - from, to
     - meaning
   * - SNP
     - SnpInvalid
     - home, sharer
     - invalidate the copy and answer SnpResp
   * - SNP
     - SnpSharedFwd, SnpUniqueFwd
     - home, recorded owner
     - send the line to the requester, then keep a shared copy or invalidate
   * - SNP
     - SnpEvict
     - home, snoop set of a shared victim
     - back-invalidation, answered as SnpInvalid
   * - SNP
     - SnpEvictOwner
     - home, owner of an owned victim
     - back-invalidation, dirty data written to memory first
   * - RSP in
     - SnpResp, SnpRespFwded
     - core, home
     - snoop done, or done with the line forwarded
   * - RSP in
     - WriteDone
     - memory, home
     - writeback data is in memory
   * - RSP out
     - Comp
     - home, requester
     - unique without data, or an Evict done
   * - RSP out
     - WbGo, WbCancel
     - home, owner
     - write the line to memory, or drop the writeback
   * - RSP out
     - MemGo, MemCancel
     - home, memory
     - release the speculative read as shared or unique, or drop it

Every snoop names its home transaction (slice, entry, epoch), and its answer
returns it. WbGo names a hazard entry and the epoch, and memory returns both in
WriteDone.

Rules of the home
~~~~~~~~~~~~~~~~~

1. One transaction per line at a time. A request whose line matches an open
   pending entry or a live hazard entry waits in the slice intake, and the
   intake keeps arrival order. This holds for all five requests.
2. A pending entry closes when its grant leaves the slice. The requester sends
   no completion acknowledgment, so an entry lives for one snoop round trip
   plus the pipeline.
3. ReadShared is always granted shared. On a miss or a shared line memory is
   released (MemGo, shared). On an owned line the owner gets SnpSharedFwd, the
   directory records both as sharers, and the home sends MemCancel on
   SnpRespFwded or MemGo on SnpResp.
4. ReadUnique on a miss is released unique. On a shared line every core of
   the snoop set gets SnpInvalid, and memory is released once all have
   answered. On an owned line the owner gets SnpUniqueFwd, and the home sends
   MemCancel on SnpRespFwded or MemGo on SnpResp.
5. CleanUnique on a miss or a shared line snoops as ReadUnique and ends with
   Comp, unique without data. On a line that another core owns it is served by
   SnpUniqueFwd. The owner's SnpRespFwded closes the entry with no memory
   message, because memory started no read for an upgrade. The owner's SnpResp
   (it had dropped a clean copy) is answered with Comp, unique without data.
6. A WriteBack from the recorded owner clears the line from the directory,
   answers WbGo and holds its hazard entry until WriteDone. A WriteBack from
   any other core gets WbCancel. An Evict from the recorded owner clears the
   line. Every Evict is answered with Comp.
7. A response on RSP in whose epoch differs from the slice's is dropped. This
   covers SnpResp, SnpRespFwded and WriteDone.

The sharer field follows the routing-mask scheme of the NUMAchine
multiprocessor (NUMAchine hardware paper, section 2): one bit per cluster and
one bit per position in a cluster. The snoop set is every core whose cluster
and position bits are both set, less the requester, so it is a superset of the
true sharers and a snooped core need not hold the line. An owner has exactly
one bit set in each half. A sharer's Evict cannot clear its bits, so they stay
until the next ownership change.

Obligations of the cores
~~~~~~~~~~~~~~~~~~~~~~~~

A core keeps at most one request open per line and follows these rules.

* SnpInvalid and SnpEvict are answered at once in every state.
* Forwards and SnpEvictOwner reach only the recorded owner. A core whose
  ReadUnique or CleanUnique is open holds them until its data or Comp arrives,
  because such a snoop was ordered after its own request. A core with an open
  WriteBack answers every snoop of that line from its writeback buffer, at
  once except for SnpSharedFwd and SnpEvictOwner of a dirty line, which it
  answers as a dirty owner does. A core with an open Evict or without data
  answers SnpResp at once.
* On SnpSharedFwd and SnpEvictOwner a dirty owner writes the line to memory
  and answers only after memory has acknowledged the write.
* Read data granted shared that arrives after the core answered a SnpInvalid
  for that line is used once and not kept. Data granted unique is always kept,
  because a SnpInvalid seen while that read was open was ordered before it.
* A core granted unique without data (its copy was invalidated while its
  upgrade was open) is the recorded owner with no data. Before it reads the
  line again it must send Evict and wait for Comp. Until then it answers
  forwards and SnpEvictOwner at once with SnpResp.
* A core reuses a transaction number for a read only after memory has retired
  the read that last used it. Because a read served by forward completes at the
  requester before the home sends MemCancel, the core cannot see this, and the
  rule is met by time: a transaction number is not reused for a read within
  9,216 cycles of the arrival of that read's data. The figure covers four
  messages that can follow the data and take up to 2,048 cycles each in the
  mesh (for a dirty line the owner's memory write and its acknowledgment,
  then the SnpRespFwded and the MemCancel), and 1,024 cycles for the home's
  time from the arrival of the SnpRespFwded at its RSP-in port to the sending
  of the MemCancel (section MemCancel wait). That bound holds only while the
  mesh stop keeps its RSP-out credit obligation below. A number comes round
  every 16,384 cycles at one read a cycle spread over 64 cores with 256
  numbers each, so the rule leaves 7,168 cycles for the read itself, more
  than three mesh legs at their limit.

Obligations of the memory controller and the mesh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Memory matches MemGo and MemCancel to their read by requester and transaction
number, whichever of the read and the release arrives first. Data released by
MemGo includes every write that memory acknowledged before the release
arrived. WriteDone is sent only once the write is in memory.

The mesh must deliver every message within 2,048 cycles (2.56 us) of sending.
The mesh stop returns 15 RSP-out credits in the 15 cycles after
``mesh_link_up`` rises, one a cycle, and returns each later RSP-out credit at
most 12 cycles after the cycle in which ``rspout_valid`` carried the flit that
used it. All 15 are then at the block 17 cycles after the rise, and from then
on RSP out never waits for a credit, which bounds the wait of a MemCancel
(section MemCancel wait).
The epoch is 3 bits. Both resets (core and register port) low at once clear
the epoch, as at power-up, so the system holds them low together only when no
message to or from the block is in the mesh or in memory. The end of a core
reset advances the epoch unless both were low at once during it. The system
must not apply a core reset again before ``mesh_link_up`` has risen, so
resets are at least the 256-cycle initialization sweep apart, and the epoch
cannot return to a value within 8 x 256 = 2,048 cycles. A 1-bit epoch would
recur after two resets, which is 512 cycles and within the write latency of a
busy memory controller.

Protocol models
~~~~~~~~~~~~~~~

The protocol is checked by two Murphi models in ``models/murphi``, built and
run by ``make model`` (``models/murphi/run.sh``) outside CI. Each
configuration must finish within five minutes on four threads, and the whole
set takes about seven minutes.

The message model (``hn_messages.m``) has cores, one home with a one-way
directory set, one hazard entry, the memory controller and an unordered
network. Requests and their service are atomic at the home, and a message
that a state does not expect is an error. It checks that at most one core owns
a line, that no shared copy stands beside an owner, that every kept copy holds
the last written version, that a core never reads an older version than it
has seen, and that from every state all transactions can complete. The
pipeline model (``hn_pipeline.m``) steps one slice cycle by cycle with two
sets of one way, one bank, three pending entries (one reserved), one hazard
entry, a one-deep intake and snoop sets of two cores. It checks one
transaction per line, no read beside a writeback hazard, no read and write of
one bank in one cycle, no read of a set with a write pending, no hazard
overflow, no counter underflow, and that with a cooperative mesh every request
is granted within 100 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - seconds
   * - ``messages.coherence``
     - 3 cores, 1 line
     - 2,078,518
     - 138
   * - ``messages.eviction``
     - 2 cores, 2 lines in one 1-way set
     - 376,564
     - 21
   * - ``messages.reset``
     - 2 cores, 1 line, one core reset
     - 114,656
     - 5
   * - ``pipeline``
     - as above
     - 651,763
     - 88

The models leave out the following, so these cases rest on the testbench:
three cores together with an eviction, a second line used for anything but
shared reads by one core, more than one core reset with a 3-bit epoch, the
order in which memory receives a read and its release, the register port,
BIST and ECC. The pipeline model takes snoop sets as given and does not model
the core reset.

Decisions and findings
~~~~~~~~~~~~~~~~~~~~~~

Each earlier rule listed here fails in a model. The model keeps a constant
that restores the old rule, and ``make model`` runs it and requires the
failure.

.. list-table::
   :header-rows: 1

   * - old rule
     - failure
     - rule now
   * - unique read data also used once after SnpInvalid
     - an upgrade served by forward discards the only copy, while the home
       still records the core as owner
     - data granted unique is kept
   * - an owner without data reads again at once
     - it holds a forward that was ordered before its read, and its read waits
       behind that forward's entry (deadlock)
     - Evict and Comp first, forwards answered at once meanwhile
   * - an upgrade served by forward closes with MemGo or MemCancel
     - memory gets a release for a read it never started
     - Comp on SnpResp, nothing on SnpRespFwded
   * - WriteDone without an epoch
     - a WriteDone from before a core reset frees a reused hazard entry, and a
       read gets data older than the last write
     - WriteDone carries the epoch
   * - 1-bit epoch
     - a SnpResp from two resets back completes a new transaction
     - 3-bit epoch and the mesh delivery bound
   * - eviction sends SnpEvict to every core of the snoop set, answered at
       once
     - an owner whose data is still in flight answers as if empty, then keeps
       the line with no directory entry beside a new sharer
     - SnpEvict to a shared victim's snoop set, answered at once, and
       SnpEvictOwner to an owner, which may hold it
   * - a core reuses a transaction number freely
     - MemCancel of a read served by forward cancels the requester's next read
     - the reuse rule and matching by transaction number
   * - hazard table checked in cycle 4, taken in cycle 7
     - two back-to-back WriteBacks pass the check with one entry free
     - the entry is reserved in cycle 4 and released on WbCancel

Three more constants check the pipeline model itself. Without the same-bank
stall a read and a write meet in one bank, and without the repeat of parked
requests the drain check fails. With the cycle-4 match blind to the entry
allocated in the cycle before, the model still passes, because the same-set
stall already holds a request to that line. The match still includes that
entry.

Slice
-----

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - request intake
     - ``hn_intake``
     - intake queue of 8 requests, 8-entry writeback hazard table
   * - directory pipeline
     - ``hn_dir_pipe``
     - 512 sets of 8 ways in eight ``fakeram_256x128`` macros
   * - pending table
     - ``hn_pend``
     - ``PT_DEPTH`` entries, address match and counters in flops, payload in
       two ``fakeregfile_32x46`` 1R1W macros
   * - snoop fan-out
     - ``hn_snoop``
     - round-robin picker over entries, all snoops of one entry before the
       next, one SNP flit a cycle
   * - grant generation
     - ``hn_grant``
     - round-robin picker, and a bypass from cycle 8 while no entry waits for the picker
   * - BIST collar
     - ``hn_mbist_collar``
     - March engine and comparators for the ten macros

Directory organization
~~~~~~~~~~~~~~~~~~~~~~

A line's set is ``addr[8:0]`` and its tag ``addr[45:12]``. A directory entry is
64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 33:0
     - tag
   * - 35:34
     - state: 0 invalid, 1 shared, 2 owned, 3 reserved
   * - 43:36
     - position mask
   * - 51:44
     - cluster mask
   * - 55:52
     - zero
   * - 63:56
     - SEC-DED check bits over bits 55:0

Each 128-bit macro word holds two ways. The eight macros form two banks by set
bit 0, and each macro of a bank holds two of its eight ways, so a lookup reads
the four macros of one bank (512 bits) at word ``addr[8:1]``. A directory write
is a read-modify-write of one 128-bit word.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 3
     - intake
     - slice input register, hazard compare
   * - 4
     - pending
     - match against every open entry, accept or hold, allocate, macro address
   * - 5
     - directory
     - read the four macros of the bank
   * - 6
     - directory
     - SEC-DED correction, tag compare of eight ways
   * - 7
     - directory
     - way select, decision, new entry and its check bits
   * - 8
     - grant, directory
     - RSP-out flit into the output register, write of one word

The intake head is held in cycle 4 for exactly these reasons, and there are
no others:

* its line matches an open pending entry or a live hazard entry,
* no pending entry is free apart from the one reserved for evictions,
* it is a WriteBack and no hazard entry is free,
* a request to the same set is in cycles 5 to 8,
* the request in cycle 8 writes the head's bank,
* a repair pass waits (section Initialization and errors).

The cycle-4 match also checks the hazard table again, so a WriteBack that
passes from the pending table to the hazard table leaves no window. A
WriteBack reserves its hazard entry in cycle 4. The entry is released at once
on WbCancel and otherwise by WriteDone. Because same-set requests are held,
the directory needs no read bypass. Snoops and grants never hold the pipeline
and wait in their pending entry for a picker. A grant decided in cycle 7 goes
straight to the RSP-out register in cycle 8 only while no entry waits for the
grant picker, so a later request never passes a waiting grant. Both RSP-in lanes may answer
one entry in the same cycle, so its counter takes a decrement of 0, 1 or 2.

Eviction and parking
~~~~~~~~~~~~~~~~~~~~

A read that misses in a full set picks a victim way in round-robin order among
the ways whose line has no open entry. The victim is snooped from the reserved
entry, with SnpEvict to every core of a shared victim's masks or
SnpEvictOwner to its owner.
One eviction is open per slice. A request that finds no victim, or the
reserved entry busy, parks in its own entry. A parked request repeats its
lookup through the pipeline when an eviction closes or when an entry of its
set closes. The invalidation of the victim is written by such a pass, so the
same-set stall covers it.

Parked requests repeat their lookups in the round-robin order of their
entries, each ahead of the request at the intake head. A new request to the
same set can still reach cycle 4 before a parked request repeats its lookup,
and it then takes a way freed by an eviction first. The wait of a parked
request therefore has no bound while misses to its set keep arriving, and it
ends once they stop.

Initialization and errors
~~~~~~~~~~~~~~~~~~~~~~~~~

The macros hold no defined value after power-up, BIST or scan. After every
core reset and every BIST run the slice writes every directory word invalid,
all eight macros at once over 256 cycles, with ``cfg_ready`` low. A core reset
therefore loses the directory, and the caches must be written back or dropped
by software around it.

A single-bit error in an entry is corrected and the corrected entry is written
back. An uncorrectable entry is logged (set, way, syndrome), raises
``cfg_irq``, is taken as invalid and is written back as invalid. The register
port can flip one or two bits of the next directory word written.

A lookup writes one macro word in cycle 8: the word of the entry that its
request writes or, when the request writes nothing, the lowest word with a
damaged entry. Every other damaged word of the set is written back by a repair
pass. The lookup puts the set into a repair queue of four places, and the
queued set then enters cycle 4 ahead of parked requests and the intake head,
which are held while the queue is not empty. A repair pass reads the set again, so
it also finds an entry that the write of the lookup before it damaged, and
writes its lowest damaged word in cycle 8, which holds that bank like any
other write, and queues the set again while damaged words remain. It takes no
action and opens no entry. Four places are enough because new requests enter
only while the queue is empty, and at most four lookups (cycles 4 to 7) can
then queue a set. ``ECC_CORR_COUNT`` and the uncorrectable count take each
damaged entry once, in the pass that writes its word back. Every pass that
finds an uncorrectable entry offers its lowest one to ``ECC_LOG``, which keeps
the first until ``ECC_STATUS`` is cleared.

Peak occupancy
~~~~~~~~~~~~~~

Release 1.1 adds the peak count of open pending entries to ``OCCUPANCY``
(document "Mastic-HN interface", section Peak occupancy). It went in as an
ECO on the routed 1.0 slice, whose RTL and scripts are unchanged, and the
change to ``hn_slice_regs`` is a patch that the ECO build applies to a copy.

The logic sits in the register node beside the pending table's count flops.
Six flops hold the peak, and a 6-bit comparator of ``open_count`` against it
selects the larger, which feeds both the next peak and bits 21:16 of a read.
A decode of the ring's input address for ``OCCUPANCY`` of this slice selects
the count on a write, and the read path ORs the field into the ring's data
flops, which read 0 in those bits in 1.0.

The flops are SDFH scan flops like every other register. They are clocked
from the slice's ``clk`` tree at the leaf buffer of the nearest register-node
flop, with no clock gate, as no flop of the register node has one. They are
reset synchronously by the core reset. They are stitched into the chain from
``scan_in[0]``, ahead of its flop nearest to them, so that chain holds 3,215
flops and the one from ``scan_in[1]`` 3,210. A shift leaves them at any
value until the next core reset, as it leaves every register. BIST does not
use them.

Top
---

The mesh adapter registers every mesh port. Steering takes the slice from
``addr[11:9] ^ addr[14:12] ^ addr[17:15]`` and broadcasts the REQ flit on the
spine with one valid bit per slice. Per-slice credit counters stop the adapter
when a slice intake is full, which can hold the whole REQ channel behind one
slice. Both RSP-in lanes are broadcast to every slice, and each slice takes the
flits that name it. The SNP and RSP-out arbiters are round robin in two
registered levels, one per column of slices (three, three, one and one
slices) and then one over the four columns beside the adapter. Each level
holds the flits of each input in a buffer of its own (4 a slice, 3 a column)
against credits.

The register port crosses to ``clk`` with a four-phase handshake and two-flop
synchronizers. Each half of the bridge sees the other half's reset,
synchronized, and after a reset of either domain takes no new request until
both halves are idle. Per-slice registers are reached over a registered ring
at ``clk``. The BIST controller starts from ``mbist_start`` or a register and
runs every collar at once.

The core reset is synchronized, pipelined to the slices and used
synchronously, because no ASAP7 scan flop has an asynchronous reset. The epoch
lives in the top and is given to the slices as ``cfg_epoch``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``reg_clk``
     - setting
   * - ``func``
     - 1.25 ns
     - 10 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, ``test_mode`` 1, every clock gate open
   * - ``mbist``
     - 1.25 ns
     - 10 ns
     - the collars drive the macros

``clk`` and ``reg_clk`` are asynchronous. Every register is a scan flop. Each
slice has two chains, the top's ``clk`` registers two and the ``reg_clk``
registers one, so there are 19 chains. ASAP7's SDFH has only a QN output, so
the chains invert.

Clock trees
~~~~~~~~~~~

Each slice builds one tree from its ``clk`` pin, with its clock gates inside
it. The ten memories are held out of the tree builder, which would put them
on a tree of their own and clock them early against the registers. Once the
tree stands, each memory gets a buffer of its own beside its clock pin,
driven from two levels above the nearest ungated leaf. The memories are so
clocked a little early, against the 50 ps hold time of their inputs, and add
no load to a leaf. In the routed 1.2 slice the registers' latency is 177 to
194 ps at SS.

At the top, the eight slices are sinks of the core tree next to the top's
own registers, and the tree balances each slice's clock pin by the insertion
delay that its timing view gives. The ``reg_clk`` tree is separate.

Release 1.2 clocks the memories and the partitions as 1.0 does. It differs
from 1.0 in two points, both in the slice. The tree's buffers are sized by
their load from BUFx6f, BUFx8 and BUFx12f, where 1.0 used BUFx12f alone.
The scan chains, first stitched by location after placement, are stitched
again once the tree stands, with the flops of one leaf next to each other,
so that only the hops between leaves see clock skew.

Derivations
-----------

Pending-table depth
~~~~~~~~~~~~~~~~~~~

An upgrade with one sharer holds its entry for about 8 cycles to the SNP port,
the 200-cycle snoop round trip and 6 cycles to the grant, about 214 cycles. At
one request per cycle spread over eight slices, each slice has 214 / 8, about
27 entries open. With ``PT_DEPTH`` at 32, 31 entries are usable beside the
reserved one. At 24 the 23 usable entries cover 23 x 8 = 184 cycles of
lifetime, a round trip of about 170 cycles. A depth above 32 would need two
more payload macros per slice, 96 macros in all.

Grant latency
~~~~~~~~~~~~~

The REQ flit is registered at the port (cycle 0), steered (1) and repeated at
the column drop (2). The slice takes cycles 3 to 8, then the column arbiter
(9), the column-to-port arbiter (10) and the RSP-out port register (11). These are 12
registers, so ``rspout_valid`` is sampled 12 cycles after the edge that sampled
``req_valid``, against a limit of 13. The spare cycle is kept for one use. If
the far slices need a repeater, which costs one stage each way, the macro read
and the SEC-DED compare are merged into one cycle (about 600 ps of logic), so
that every slice keeps the same stage count.

MemCancel wait
~~~~~~~~~~~~~~

With nothing else waiting, the MemCancel of a read served by forward is
sampled at the RSP-out port 12 cycles after its SnpRespFwded is sampled at an
RSP-in port. Under load every stage on the way is round robin or first in,
first out, so only a bounded number of flits can go ahead of it:

* The slice's grant picker serves each of the other 31 entries at most once
  before the waiting one, and no decision bypasses the picker while an entry
  waits. At most 4 more flits of the slice, one for each of its credits at
  the column arbiter, are already past the picker. The MemCancel is
  therefore at most the slice's 36th flit.
* An RSP-out credit spent in cycle t is free again in cycle t + 15: the flit
  is at the port in t + 1, the mesh stop returns the credit by t + 13 and the
  adapter registers it twice. With 15 credits at the block, RSP out never
  waits for one, and the column-to-port arbiter sends a flit in every cycle
  in which one waits. It serves each column at least once in four cycles, and a column
  arbiter each of its slices at least once in three of its grants, so a
  slice with a flit waiting sends one at least every 12 cycles. The last flit
  waits behind at most 3 flits of its column at the port arbiter.
* The mesh stop's first 15 RSP-out credits come in the 15 cycles after
  ``mesh_link_up`` rises, and the adapter registers each twice, so all 15 can
  be used from the 17th cycle after the rise. A wait that begins earlier is
  at most those 17 cycles longer.
* A pick waits at most two cycles for the payload read port, which a snoop
  read takes at most once in four cycles and a replay read at most once in
  three.

That gives 12 + 36 x 12 + 3 x 4 + 32 x 2, or 520 cycles, and 537 for a wait
that begins in the first 17 cycles after link-up. The estimate leaves out the
phases of the arbiters' pointers when the wait begins, so the reuse rule
takes 1,024 cycles for it. The testbench's run ``number_reuse`` holds
every MemCancel to that bound with the mesh stop at the slowest credit return
that the obligation allows, and its worst wait is 349 cycles
(``runs/number_reuse_1.rst``).

Snoop and response rates
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - request
     - SNP flits
     - RSP-in flits
     - RSP-out flits
   * - ReadShared, miss or shared
     - 0
     - 0
     - 1
   * - ReadShared or ReadUnique, owned
     - 1
     - 1
     - 1
   * - ReadUnique or CleanUnique, shared, n cores snooped
     - n
     - n
     - 1
   * - CleanUnique, owned
     - 1
     - 1
     - 0 or 1
   * - WriteBack
     - 0
     - 1 (WriteDone)
     - 1
   * - Evict
     - 0
     - 0
     - 1
   * - eviction of a victim, n cores snooped
     - n
     - n
     - 0

An upgrade with one other sharer sends one snoop when that sharer shares the
requester's cluster or position (14 of 63 placements) and three otherwise (49
of 63). With the sharer placed at random an upgrade sends 161 / 63 = 2.56
snoops, and the single SNP port limits upgrades to 0.39 per cycle. When every
upgrade sends three snoops the limit is 0.33 per cycle. The sustained workload
therefore uses upgrades whose other sharer is in the requester's cluster or
position, which keeps SNP at one flit per request.

Area and floorplan
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - first estimate (um)
     - contents
   * - bounding box
     - 820 x 450
     -
   * - notch, south-east
     - 404 x 270
     - the quadrant's memory controller
   * - spine, north edge
     - 820 x 36
     - adapter near x = 0.45 W, steering, arbiters, repeaters, and at its west
       end the register port, BIST controller and test pins
   * - row 1, under the spine
     - 4 slices
     - ``u_slice0`` to ``u_slice3``
   * - west leg
     - 2 x 2 slices
     - ``u_slice4`` to ``u_slice7``, ``u_slice6`` at the far end
   * - channels
     - 12
     - plain

In the first estimate a slice is 196 x 129 um with every pin on its north
edge. Four slices and three channels make the 820 um width, and the spine,
three slice rows and two channels make 447 um of the height. The L covers
369,000 - 109,080 = 259,920 um², and the notch is 30% of the box. The
estimated content (8 x 15,800 um² of slice and 2,200 um² of top) fills the L
to 49.5%.

Top-level signals cross a slice only on M7, which is vertical, so every
horizontal run of the top lies in a channel or in the spine. Buses from the
west-leg slices run north on M7 over the slices above them. In a slice the
eight ``fakeram_256x128`` stand along the south edge as four facing pairs (MY
and R0), so one pin channel serves two macros and the backs abut. The logic
lies between the macros and the north pins, with the payload macros beside the
pending table.

At RTL freeze the outline is set from the synthesized content at a starting
utilization of 52%, counted as in the first estimate: the standard-cell area
of the eight slices and of the top's own cells, plus the area of every memory
macro, over the die area of the L.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - cell area (um²)
     - macros
     - macro area (um²)
   * - ``hn_slice``, each
     - 27,837
     - 4,229
     - 8 ``fakeram_256x128``, 2 ``fakeregfile_32x46``
     - 11,440
   * - ``mastic_hn``, own cells
     - 24,002
     - 3,768
     - 8 ``hn_slice``
     -
   * - the L
     - 246,698
     - 37,601
     -
     - 91,521

The content of the L is 129,122 um², so at 52% its die area is 248,312 um².
The slice keeps the width of its four facing macro pairs (196.88 um) and the
channels stay 12 um. The spine is held at 111 rows (29.97 um) for the top's
horizontal wiring, which can run only there and in the channels, since a
spine sized for its cells alone (about 10 um) has fewer horizontal tracks than
the routed spine uses. The slice then takes the largest number of rows for
which the L is at 52% or more. That is 458 rows, and 459 would give 51.9%.

.. list-table::
   :header-rows: 1

   * - item
     - at 52%
     - first layout
   * - slice (um)
     - 196.88 x 125.01 (458 rows)
     - 196.88 x 129.06 (473 rows)
   * - spine
     - 111 rows
     - 133 rows
   * - bounding box (um)
     - 823.99 x 430.38
     - 823.99 x 448.47
   * - notch, south-east (um)
     - 405.97 x 262.17 (30.0% of the box)
     - 405.97 x 270.27 (29.7% of the box)
   * - die area of the L (um²)
     - 248,193
     - 259,811
   * - utilization
     - 52.0%
     - 49.7%

The figures come from ``make outline`` on the netlists synthesized at commit
0f8c9a3, with the outline derivation from the working tree. The slice
settings hold ``core_rows`` 458 and the top's hold ``spine_rows`` 111, and
the layouts built from them at commit baa5feb have exactly the outline at
52%. Their placed cells, clock tree and repair buffers included, bring the L
to 56.8%. Sign-off's figure ``die_area_um2`` counts the bounding box, which is
354,627 um² for this outline (``runs/mastic_hn_signoff_2.rst``), while the L
itself covers 248,193 um². A goal on ``die_area_um2`` takes the first.

The outline stays as set at RTL freeze. ``make outline`` derives it from the
content at freeze above (129,122 um²) and reports a later release's
synthesized content over it, which is 129,418 um² (52.1%) in release 1.4.
``make check-outline`` reads the newest placed or final layout of each level.
Spine rows are counted as whole rows between the north edge of row 1 and the
top of the core. The check fails when the slice rows or the spine rows differ
from the outline at 52%, when an edge of the slice, the bounding box or the
notch lies more than one row height (0.27 um) from it, when a slice lies
outside the L, or when an input cannot be read. It reports the synthesized
content over the layout's die area and, for information, the placed content
over the same area. ``make check-outline-selftest`` shows it refusing edited,
cut and missing layouts.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Bumps form a staggered VDD/VSS array at 50 um pitch over the whole L, landing
on M9, with the south-west pad centred at (10, 21) um so that the rows beside
the notch and along the north edge keep their pads. A pad is 16 um square and
joins every M9 strap of its net beneath it. The 824.0 x 430.4 um L holds 113
pads, 57 on VDD and 56 on VSS. M8 (horizontal) and M9 (vertical) carry no
signal, so their 1.6 um straps of each net stand at a 10 um pitch. M7 straps
(0.544 um at 10.8 um) join them to the slices and to the M2 rails of the spine
and channels. Each slice has M5 straps over its macros, which reach the
macros' M4 pins, and M6 straps that are its supply pins. Slices route signals
on M1 to M6 and the top on M1 to M7.

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a net (um)
     - level
   * - M9
     - vertical
     - 1.6
     - 10.0
     - top
   * - M8
     - horizontal
     - 1.6
     - 10.0
     - top
   * - M7
     - vertical
     - 0.544
     - 10.8
     - top
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - slice, its supply pins
   * - M5
     - vertical
     - 0.12
     - 2.16
     - slice
   * - M1, M2
     - horizontal
     - 0.018
     - every row
     - both

Static drop is linear in current, so 3% at 1.25 times peak power is 2.4% at
peak power. The drops of the two levels add, and the budget is split as 0.6%
inside the slice and 1.8% from the bumps to the slice pins. The slice's own
run is fed only where the top's M7 straps cross its M6 straps, so the drop
along M6 between crossings counts in the slice's share. The top's run is fed
over the bump pads on M9.

For IR analysis each memory draws exactly the power given below. The kit's
Liberty views of the memories carry energy tables and leakage of their own,
so sign-off and the IR check read copies without them
(``scripts/macro_views.py``), and the figures below are added to each
instance.

The peak load is the larger of two workloads: back-to-back upgrades of lines
held by every cluster with SNP and both RSP-in lanes saturated, and BIST on
every slice at once. A ``fakeram_256x128`` accessed every cycle draws 4.0 mW
and a ``fakeregfile_32x46`` 1.0 mW. BIST alone puts 8 x (8 x 4.0 + 2 x 1.0) =
272 mW into the macros, far above the upgrade workload, whose SNP limit keeps
directory lookups rare. Each snoop has exactly one answer, so with SNP
busy every cycle the two RSP-in lanes carry one flit a cycle between them,
half of each lane, and that is the most the workload can load them.
