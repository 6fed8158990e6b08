Mastic-HN design review
=======================

Each row is a fault of the design as first specified, shown by a concrete
case. Rows DR-1 to DR-15 came from a first reading of the specification
against the requirements, R2-1 to R2-5 from a second reading of the protocol,
and M-1 and M-2 from the protocol models. Every fix is part of the specification. Model runs are
named as ``make model`` prints them, bench runs by their ``test=`` name and case
file, and runs planned but not yet made are marked so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A and B share a line. A's upgrade snoops B while B's own upgrade waits
       in the intake behind A's entry. If B holds the snoop until its grant,
       A never closes, the intake fills and the REQ channel stops.
     - high
     - SnpInvalid is answered at once in every state. Only the recorded owner
       may hold a snoop.
     - ``messages.coherence``, test=races (``dr1_two_upgraders``)
   * - DR-2
     - D owns a line dirty. C's ReadShared is forwarded and the directory
       records C and D as sharers. E's ReadShared then reads stale memory, and
       D's WriteBack is cancelled.
     - high
     - On SnpSharedFwd a dirty owner writes memory and answers after the
       write is acknowledged.
     - ``messages.coherence``, test=races (``dr2_forward_then_read``)
   * - DR-3
     - A WriteBack arrives at t and a read at t+1. Memory reads at t+60,
       WriteDone comes at t+160, and MemGo then releases the old data.
     - high
     - Data released by MemGo includes every write memory acknowledged before
       the release.
     - memory model of the bench, test=races (``dr3_writeback_then_read``)
   * - DR-4
     - An upgrade served as ReadUnique on a directory miss has no
       speculative read to release, and the requester waits for ever.
     - high
     - Such an upgrade is granted unique without data.
     - ``messages.coherence``, test=races (``dr4_upgrade_after_invalidation``)
   * - DR-5
     - A writes its bank-0 word in cycle 8 while B, three cycles behind and to
       another set of bank 0, reads the bank. One access is lost.
     - high
     - Cycle 4 holds a request for the bank that cycle 8 writes.
     - ``pipeline``, ``pipeline.no_bank_stall``, test=conflicts
   * - DR-6
     - An all-cluster upgrade keeps the snoop fan-out busy for about 500
       cycles, and a grant in cycle 8 can meet a full output register. Neither
       had storage.
     - high
     - Each pending entry holds its snoop set, cursor and grant-ready bit, and
       round-robin pickers serve them without holding the pipeline.
     - ``pipeline``, test=storm, test=credits
   * - DR-7
     - A ninth WriteBack within one WriteDone round trip finds no hazard
       entry, and a miss with no victim or with the eviction entry busy had no
       rule.
     - high
     - A WriteBack waits while the hazard table is full. A request with no
       victim parks and repeats its lookup.
     - ``pipeline``, test=evict, test=conflicts (``writebacks_hazard_full``)
   * - DR-8
     - The macros start random after power-up, BIST and scan. After a core
       reset stale responses release reused entries and credit counters
       restart while old flits are in the mesh stop.
     - high
     - The directory is written invalid with the link down, responses carry
       the epoch, and credits restart from zero after link-up.
     - ``messages.reset``, test=core_reset, gate simulation from a random
       start (planned)
   * - DR-9
     - A register read is under way when the register-port reset is applied,
       and the old read's acknowledge completes the next write.
     - high
     - Each half of the bridge sees the other's reset and takes no request
       until both halves are idle.
     - test=reg_reset
   * - DR-10
     - Stages 0 to 11 are twelve registers, not eleven, and a far-slice
       repeater would make fourteen.
     - medium
     - The budget is 12 with one spare. A repeater is paid for by merging the
       macro read with the SEC-DED compare.
     - test=latency on every slice
   * - DR-11
     - An upgrade whose sharer differs in cluster and position sends three
       snoops (49 of 63 placements), and SNP then limits upgrades to about
       0.39 per cycle.
     - medium
     - The sustained workload places sharers in the requester's cluster or
       position. The specification states the three-snoop rate.
     - test=workload, test=storm
   * - DR-12
     - At a depth of 48, entries 32 to 47 have no payload word.
     - medium
     - ``PT_DEPTH`` stays within 24 to 32.
     - first synthesis record in ``runs/`` (planned)
   * - DR-13
     - Fed along whole M6 straps, the slice's IR run hides the drop between
       the top's M7 crossings, and one feed point per bump reads about 2.8% at
       the top.
     - medium
     - The slice is fed at the M7-to-M6 crossings and the top at several
       points over each bump pad.
     - IR records of both levels in ``runs/`` (planned)
   * - DR-14
     - A clean owner sends Evict while a forward to it is under way, and the
       memory read had already been cancelled.
     - medium
     - The release is decided on the owner's answer: MemCancel after
       SnpRespFwded, MemGo after SnpResp.
     - ``messages.coherence``, test=races (``dr14_evict_crossing_forward``)
   * - DR-15
     - The first outline is at about 50% utilization and the notch is about
       30% of the box.
     - low
     - The outline is set at RTL freeze from the synthesized content at 52%.
     - outline record at RTL freeze in ``runs/`` (planned)
   * - R2-1
     - A core's ReadUnique or upgrade is open when a SnpInvalid ordered before
       it arrives. Its unique data is then used once and dropped, and the only
       dirty copy is lost.
     - high
     - Data granted unique is always kept. Only data granted shared is used
       once.
     - ``messages.use_once_unique``, test=races
       (``unique_data_after_superset_invalidation``, ``upgrade_forward_keep``)
   * - R2-2
     - A recorded owner without data reads its line again. A forward that
       reaches it may be ordered before or after that read, and holding it
       deadlocks.
     - high
     - Such a core sends Evict and waits for Comp before it reads, and answers
       forwards and SnpEvict at once with SnpResp meanwhile.
     - ``messages.empty_owner_reads``, test=races
       (``owner_without_data_rereads``)
   * - R2-3
     - An upgrade served by forward closes with MemGo or MemCancel, but memory
       started no read for it. After SnpResp the requester waits for ever.
     - high
     - On SnpResp the home sends Comp, unique without data. On SnpRespFwded it
       closes with no memory message.
     - ``messages.upgrade_fwd_memgo``, test=races
       (``upgrade_forward_dropped_clean``)
   * - R2-4
     - WriteDone carries no epoch, so one sent before a core reset frees a
       reused hazard entry. A 1-bit epoch also recurs after two resets.
     - high
     - WbGo and WriteDone carry the epoch, which is 3 bits, and the mesh
       delivers within 2,048 cycles.
     - ``messages.writedone_no_epoch``, ``messages.one_bit_epoch``,
       test=core_reset (``stale_responses_after_core_reset``)
   * - R2-5
     - Two WriteBacks in consecutive cycles both pass the cycle-4 check with
       one hazard entry free, because the entry is taken in cycle 7.
     - high
     - The hazard entry is reserved when the WriteBack is accepted in cycle 4
       and released on WbCancel.
     - ``pipeline.hazard_at_decision``, test=conflicts
       (``writebacks_hazard_full``)
   * - M-1
     - A victim's owner has its ReadUnique open with data in flight when
       SnpEvict arrives. Answered at once, the line leaves the directory and
       the owner then keeps unique data beside a new sharer. A core in a
       superset snoop set with a read queued behind the eviction must answer
       at once, and the two cases look alike to the core.
     - high
     - A shared victim's snoop set gets SnpEvict, answered at once. The owner
       of an owned victim gets SnpEvictOwner (opcode 4), which it holds while
       its read is open.
     - ``messages.evict_snoops_sharers``, test=evict
       (``evict_owner_open_read``)
   * - M-2
     - A read is served by forward, and the requester evicts the line and
       reads it again before the home's MemCancel reaches memory. The
       MemCancel then cancels the new read, which never gets data.
     - high
     - Memory matches releases by requester and transaction number, and a
       core does not reuse a transaction number within 9,216 cycles of the
       arrival of the read's data. This holds while the mesh stop returns
       15 RSP-out credits in the 15 cycles after ``mesh_link_up`` rises, one
       a cycle, and each later one within 12 cycles of the flit that used
       it.
     - ``messages.number_reuse``, test=races (``release_after_forward``)

Implementation review
---------------------

Rows RV-1 to RV-10 come from reading the implementation that first passed
sign-off at the slice (the run at commit 5a9ff25) against the requirements
and the hand-off that chip integration needs. Each names the run or record
that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - id
     - finding
     - fix
     - covered by
   * - RV-1
     - The workload run met the request rate with two requests in three short
       reads, so a slice held about ten open entries and a depth-24 pending
       table passed it too. The rate at the table's sizing point was never
       measured.
     - Every request in the window is a CleanUnique that invalidates one
       sharer over a 200-cycle snoop round trip, slices in turn. The run
       prints the most open requests in a slice and fails above 32. A
       depth-24 copy reaches 838 requests per 1000 cycles.
     - test=workload, ``runs/throughput_1.rst``
   * - RV-2
     - No run simulated memory BIST on the netlist that is handed off: the
       top's sign-off run simulates the slices as RTL, and the slice's run
       one slice alone.
     - ``make check-bist-netlist`` runs test=mbist and test=latency on the
       top's routed netlist linked with eight copies of the slice's routed
       netlist, and refuses a copy with a broken memory pin.
     - ``runs/bist_netlist_1.rst``, the release run
   * - RV-3
     - No record named the surviving mutants or the tests that answer them,
       and the slice's control mutants were caught exactly at the bar.
     - Every survivor of three draws at both levels was read. Stronger bench
       checks and a new run (test=ecc_sweep) catch 13 of them; the rest are
       listed with the reason no present run sees them. Further checks then
       brought the top's ``--seed 1`` and ``--seed 2`` draws to 26 of 30, and
       a last phase of test=evict sweeps the ways held beside a miss and
       catches the slice's victim-choice and held-way survivors.
     - ``runs/mutants_1.rst``, ``runs/mutants_2.rst``, ``runs/mutants_3.rst``
   * - RV-4
     - The top's IR item stood as a ``tool:`` row, but no whole run had been
       made with it in place.
     - ``make signoff`` from a clean checkout with the row in place; the run
       record quotes the command's own solution beside the project's IR check.
     - ``runs/release_1_0.rst``
   * - RV-5
     - The deck ran on one draw of windows at each level (731 of 3,652 at the
       top, 52 of 260 in the slice).
     - Four more draws of the slice and two of the top on the same layouts,
       and two more of the release top's new layout; all clean.
     - ``runs/drc_draws_1.rst``, ``runs/drc_draws_2.rst``
   * - RV-6
     - Flat, the hold margin of ``rspin0_credit`` was +0.3 ps, because the port
       reference computed on the flat netlist lands on a register inside a
       slice, where the top's run gives +7.1 ps.
     - Flat timing takes each top port's reference from the registers of the
       top's run, which gave -2.7 ps at FF. The top's flow now repairs port
       hold with margins that cover the register that sign-off takes at each
       corner, and the rebuilt top has +5.2 ps of hold flat.
     - ``runs/flat_timing_2.rst``, ``runs/flat_timing_3.rst``
   * - RV-7
     - The shipped constraints sourced a helper of the sign-off installation
       and computed the port references while read, so integration could not
       read them.
     - Stand-alone constraints for each level, mode and corner, written from
       the sign-off run's timing, and a check that times them without the
       helper against the sign-off figures.
     - ``runs/sdc_1.rst``, the release run
   * - RV-8
     - The hand-off lacked the peak-workload activity files, the IR maps at
       1.25 times the peak, and figures that show the slice's timing models
       are not optimistic.
     - ``make handoff`` ships both candidates' activity on the final
       netlists, the maps of each level and flat with their tables, and the
       integration notes compare boundary slack on the models with flat
       timing. The models were optimistic at some pins by up to 2.7 ps, and
       are now written with 5 ps each way, after which no pin is.
     - ``doc/integration.rst``, ``runs/flat_timing_3.rst``, the release run
   * - RV-9
     - The slice's and the top's stage scripts for the clock tree, routing
       and finishing repeated each other.
     - One script a stage for both levels, with each level's settings; both
       levels rebuilt to byte-identical DEFs.
     - ``runs/flow_fold_1.rst``
   * - RV-10
     - The README's targets table had no row for memory BIST on the final
       netlist or for the size.
     - Both rows added, with the run and commit of each figure.
     - ``README.md``
   * - RV-15
     - The top's 1.1 configuration had a ``[frozen]`` table, which is meant
       for a layout changed by a fix or an ECO and compares it with its
       start. The top of 1.1 was not changed, so the check stopped, and a
       ``tool:`` row blamed the command.
     - The table and its row are gone. ``make check-top-kept`` remains the
       check that the top of 1.1 is 1.0's to the byte.
     - ``signoff/mastic_hn_1_1.toml``, ``make check-top-kept``
   * - RV-16
     - The two activity VCDs of the hand-off carried the build folder's
       absolute path in their header, so a rebuild elsewhere changed their
       checksums.
     - The dump names its file relative to the checkout.
     - ``runs/release_1_2.rst`` (hand-off of a second build in a folder of
       another name)
   * - RV-17
     - EC-4, a register-port reset that cuts a write to ``OCCUPANCY`` and
       replays it, was written down but not tested.
     - An extra bench drives the reset into each cycle of such a write.
     - ``tests/ec4_reg_reset_tb.sv``
   * - RV-18
     - No release run was made for the 1.1 slice.
     - The 1.2 slice gets one.
     - ``runs/release_1_2.rst``
   * - RV-19
     - A lookup wrote back only one 128-bit word, so a corrected entry
       outside it, a second damaged word and an uncorrectable entry outside
       it stayed damaged and were counted and logged again at every lookup
       of the set.
     - Release 1.3: a repair pass writes back every damaged word the lookup
       leaves, and each damaged entry is counted once (specification,
       Initialization and errors).
     - bench runs ``ecc_writeback``, ``ecc_two_words``,
       ``ecc_two_uncorrectable``, ``ecc_repair_queue``;
       ``runs/ecc_writeback_1.rst``
   * - RV-20
     - Each half of the register bridge took the other domain's reset from a
       synchronizer that is cleared asynchronously, so its assertion reached
       flops that the other reset does not reset at any phase of their
       clock, and could leave the bridge hung or start an access nobody
       asked for.
     - Release 1.3: each half takes the other domain's synchronized reset
       through a plain two-flop synchronizer, and the epoch takes the core
       reset from the reset pipeline.
     - ``make check-reset-crossing``, ``runs/reset_crossing_1.rst``
   * - RV-21
     - The reuse time of a transaction number after a read served by forward
       counted 14 cycles for the home from SnpRespFwded to MemCancel, which
       held only with nothing else waiting. The MemCancel waited behind other
       grants and for RSP-out credits, whose return no document bounded, and
       a waiting grant could lose every credit to later decisions that
       bypassed the picker.
     - Release 1.4: a decision bypasses the picker only while no entry waits,
       the mesh stop returns 15 RSP-out credits in the 15 cycles after
       link-up and each later one within 12 cycles of its flit, and the
       reuse time is 9,216 cycles (specification, MemCancel wait).
     - bench run ``number_reuse`` (in ``latency``),
       ``make check-grant-bypass``, ``runs/number_reuse_1.rst``,
       ``runs/number_reuse_2.rst``

Release 1.1 change review
-------------------------

Rows EC-1 to EC-9 come from working concrete cases through the peak
occupancy change of release 1.1 (the RTL patch, the interface text and the
layout plan of the ECO) against the requirements, before the ECO script was
written. The cases were run in small simulations of ``hn_pend`` with the
patched ``hn_slice_regs``, and of the register bridge and reset control. No
functional fault was found in the RTL. A write in the cycle of an opening or
a closing, and in the cycle before, a table of 32, a core reset in mid-traffic
with a read after it, and the read mux of the other registers all behaved as
the text says.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC-1
     - The chains hold 3,209 and 3,210 flops. Six new flops in one chain give
       a spread of 5 or 7 against the flow's target of at most 1.
     - medium
     - None. The change keeps to one chain, so that only one chain's order
       changes. The flops join the shorter chain, 3,215 against 3,210, which
       costs five shift cycles. The floorplan check's balance item holds the
       flow's own stitching and is not run on the ECO'd database.
     - ``make checks`` (scan shift) on the ECO'd netlist
   * - EC-2
     - The same-cycle rules name the register node's cycle, which no port
       shows. A register write reaches the slice only to within 8 to 9
       ``clk`` cycles, so a testbench cannot aim it at one cycle.
     - medium
     - The interface gives the port-level rule first (an entry that opens or
       closes while the write is on its way may or may not count) and the
       cycle-exact rule inside the slice after it, in terms of opening and
       closing.
     - test=workload, whose sweep of slice 0 lands a write and a read in
       every cycle around an opening and a closing
   * - EC-3
     - The text described a read in the cycle after a write. The register
       port keeps one access open at a time, and back-to-back writes reach
       the core 88 cycles apart.
     - medium
     - The interface says that this read cannot occur and what the first
       read after a write returns.
     - the interface text
   * - EC-4
     - A register-port reset during a write to ``OCCUPANCY``, with the master
       still holding ``reg_req``, lets the bridge take the request again
       after the reset. The write is carried out twice, against the text
       that the register-port reset does not change the peak.
     - medium
     - The interface says that a write cut off by the register-port reset can
       take effect twice, under Resets and under Peak occupancy. The replay
       is 1.0 behaviour of the bridge and applies to every write.
     - test=reg_reset cuts a read of ``OCCUPANCY`` with the register-port
       reset. No test cuts a write of it.
   * - EC-5
     - No test read bits 21:16 or wrote ``OCCUPANCY``, so a peak restarted to
       0 or read without the live count would survive.
     - medium
     - The bench checks the field in the workload, conflicts, evict, core
       reset and register reset runs (``tb/README.rst`` of the patched copy,
       section Peak occupancy).
     - those runs, and the mutants of 1.1
   * - EC-6
     - Wording: the peak holds a count, not entries. "One or two cycles
       later" had no reference, "until an entry opens" was two cycles early,
       and the block has one core reset.
     - low
     - Reworded.
     - the interface text
   * - EC-7
     - The count includes the eviction entry, which the text did not say. A
       reader taking bit 12 apart expects at most 31.
     - low
     - The interface says that the count includes it.
     - test=evict (slice 4 reads 32 with an eviction open), test=conflicts
       (31 with none)
   * - EC-8
     - Software cannot tell release 1.0 from 1.1, as ``ID`` is the same.
     - low
     - None in the design, because the top's layout is frozen and ``ID``
       lives in the top. The interface says that 1.0 reads 0 in bits 21:16.
     - the interface text
   * - EC-9
     - The RTL's comment for the new logic named the release and summarized
       the behaviour, against the team's style.
     - low
     - A bare label.
     - ``eco/release_1_1.patch``

Release 1.2 plan review
-----------------------

Rows RP-1 to RP-5 are faults found in the plan of release 1.2, the area
recovery on a new base layout of 1.1, before its work began.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - id
     - finding
     - fix
     - covered by
   * - RP-1
     - The plan put goals on hold-buffer and cell counts, which the sign-off
       run does not measure, so such a goal fails.
     - Sign-off goals are only on figures that the run measures
       (``cell_area_um2``, ``power_mw``, ``setup_slack_ns``). The counts
       are limits of the project's own check.
     - ``signoff/*_1_2.toml``, ``make cell-counts``
   * - RP-2
     - The top's power at the workload would have counted each slice copy
       with its BIST-peak report.
     - The top's workload run takes the slice's workload run.
     - ``signoff/*_workload.toml``, ``runs/release_1_2.rst``
   * - RP-3
     - Ideas were to be judged before the repair on global routes, where the
       route stage's hold buffers are not yet in (about 1,100 of the top's
       2,447 in 1.1).
     - Ideas are judged after that repair, and each stage has aims of its
       own from 1.1's stage-to-stage movement.
     - ``runs/recovery_1.rst``, section Stages of 1.1
   * - RP-4
     - A missed slice goal had no defined outcome, nor had the top's
       release run.
     - A missed goal stays in the pending list, leaves the slice open and
       the top's ``levels`` check open with it, and the release still lands.
       The top cannot pass a release run while its ``ir`` row stands.
     - ``README.md``, ``signoff/pending``
   * - RP-5
     - The SLVT share was to stay under 3%, but nothing checked the top's
       own share.
     - The SLVT check holds the slice, the top and the whole block each
       under 3% on the routed netlists.
     - ``make checks`` (``check-slvt-*``), ``make check-slvt-selftest``

