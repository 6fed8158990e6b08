diff --git a/rtl/hn_slice_regs.sv b/rtl/hn_slice_regs.sv
index 854eb5b..288b262 100644
--- a/rtl/hn_slice_regs.sv
+++ b/rtl/hn_slice_regs.sv
@@ -47,6 +47,8 @@ module hn_slice_regs (
   logic [15:0] corrected_total;
   logic [15:0] uncorrectable_total;
   logic [31:0] request_total;
+  logic [5:0]  occupancy_peak;
+  logic [5:0]  occupancy_seen;
   logic [31:0] read_data;
   logic        access;
   logic        write_access;
@@ -61,7 +63,7 @@ module hn_slice_regs (
       ECC_CORR_COUNT: read_data = {16'd0, corrected_total};
       ECC_UNCORR_COUNT: read_data = {16'd0, uncorrectable_total};
       ECC_INJECT: read_data = {24'd0, inject_control};
-      OCCUPANCY: read_data = {19'd0, evict_open, hazard_live_count, 2'd0, open_count};
+      OCCUPANCY: read_data = {10'd0, occupancy_seen, 3'd0, evict_open, hazard_live_count, 2'd0, open_count};
       REQ_COUNT: read_data = request_total;
       default: read_data = '0;
     endcase
@@ -110,6 +112,19 @@ module hn_slice_regs (
 
   assign cfg_irq = ecc_status[0];
 
+  // peak of open pending entries
+  assign occupancy_seen = (open_count > occupancy_peak) ? open_count : occupancy_peak;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      occupancy_peak <= '0;
+    end else if (write_access & (cfg_in_addr[7:0] == OCCUPANCY)) begin
+      occupancy_peak <= open_count;
+    end else begin
+      occupancy_peak <= occupancy_seen;
+    end
+  end
+
   // counters
   logic [16:0] corrected_sum;
   logic [16:0] uncorrectable_sum;
diff --git a/tb/README.rst b/tb/README.rst
index d41b4f8..373a8e5 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -111,6 +111,8 @@ Checks
      - a miss in a full set that evicts other than the first way after the previous victim of its slice that no open entry holds
    * - idle latency
      - a read that passes 30 open entries of other sets and is granted more than 13 cycles after it was sent
+   * - peak occupancy
+     - an ``OCCUPANCY`` read whose peak (bits 21:16) is below its own count (bits 5:0), below the previous read of the slice with no write of the register or core reset between, or above its bound, and a peak other than the values that the section "Peak occupancy" lists
    * - BIST
      - ``mesh_link_up`` low for fewer than 2,560 cycles (ten March C- passes over 256 words)
 
@@ -127,13 +129,13 @@ Each run is selected with ``+test=NAME``.
    * - ``latency``
      - ReadShared then CleanUnique with no other sharer on every slice, and prints ``FIGURE grant_latency_cycles`` (the worst, counted between the edges that sample ``req_valid`` and ``rspout_valid``)
    * - ``workload``
-     - one CleanUnique a cycle, slices in turn, each invalidating exactly one other sharer (same cluster or same position) over a snoop round trip of 200 cycles, counted from the edge that samples ``snp_valid`` to the one that samples the answer on RSP in. Both sharers of every line read it before the window and are not counted. Prints ``FIGURE req_per_kcycle`` over a 4000-cycle window after 500 cycles of warm-up, and ``FIGURE pending_peak_entries``, the most requests open in one slice as seen at the ports (REQ flits taken less RSP-out grants naming the slice), which also counts requests in the intake and grants on their way out. Fails on a round trip other than 200 cycles, on more than 32 open requests in a slice, and on an upgrade that snoops other than its one sharer or leaves other than its requester as owner
+     - one CleanUnique a cycle, slices in turn, each invalidating exactly one other sharer (same cluster or same position) over a snoop round trip of 200 cycles, counted from the edge that samples ``snp_valid`` to the one that samples the answer on RSP in. Both sharers of every line read it before the window and are not counted. Prints ``FIGURE req_per_kcycle`` over a 4000-cycle window after 500 cycles of warm-up, and ``FIGURE pending_peak_entries``, the most requests open in one slice as seen at the ports (REQ flits taken less RSP-out grants naming the slice), which also counts requests in the intake and grants on their way out. Fails on a round trip other than 200 cycles, on more than 32 open requests in a slice, and on an upgrade that snoops other than its one sharer or leaves other than its requester as owner. Then the peak phases of the section "Peak occupancy": reads during the window, the peak after the traffic, upgrades held open in every slice, and the sweep of slice 0
    * - ``storm``
      - upgrades of lines held by every cluster (63 snoops each) with paired responses on both RSP-in lanes, then upgrades with three snoops, whose rate is printed as a note, then 31 upgrades a slice that fill entries 0 to 30 and close from entry 30 down, their sharers answering 40 cycles sooner an entry, and 31 more that wait at the intake and take each entry as it closes, so that the snoop picker's pointer stands above every request and it picks entries 30 down to 0 in turn. The tags of these lines are all ones except in the low bits
    * - ``conflicts``
-     - on every slice: one line with four sharers, two upgrades and a ReadUnique at a gap of 1 to 4 cycles, three lines of one set and one of the same bank at two gaps, a forwarded read followed by an upgrade, the hazard hand-over after WriteBack, 33 upgrades against the pending table with a read held behind an open entry, eight live hazard entries with a ninth WriteBack and a read waiting on each entry, then the hazard table filled again; eight rounds in which a read of each of eight lines queues behind its live WriteBack, round ``r`` taking entry (p + r) mod 8 at queue position ``p``, so that every intake slot carries a read against every hazard entry; a read held on a live entry with a WriteBack, another read and a read of the WriteBack's line queued behind it, then a second WriteBack with a read of its line right behind; two responses for one entry in a cycle; then 30 upgrades sent to one slice after another, so that entries are allocated in back-to-back cycles, a read beside them at the idle latency, and 15 forwarded reads a slice into the entries that the quicker half of the upgrades left free
+     - on every slice: one line with four sharers, two upgrades and a ReadUnique at a gap of 1 to 4 cycles, three lines of one set and one of the same bank at two gaps, a forwarded read followed by an upgrade, the hazard hand-over after WriteBack, 33 upgrades against the pending table with a read held behind an open entry, eight live hazard entries with a ninth WriteBack and a read waiting on each entry, then the hazard table filled again; eight rounds in which a read of each of eight lines queues behind its live WriteBack, round ``r`` taking entry (p + r) mod 8 at queue position ``p``, so that every intake slot carries a read against every hazard entry; a read held on a live entry with a WriteBack, another read and a read of the WriteBack's line queued behind it, then a second WriteBack with a read of its line right behind; two responses for one entry in a cycle; then 30 upgrades sent to one slice after another, so that entries are allocated in back-to-back cycles, a read beside them at the idle latency, and 15 forwarded reads a slice into the entries that the quicker half of the upgrades left free. The ``OCCUPANCY`` reads of the pending-table and hazard-table phases must show a peak of 31
    * - ``evict``
-     - on every slice: two full sets, one in each bank, whose upgrades show that every way kept its entry, a miss in each (two at once, owned victims), ten misses one after another in a full set of shared lines, whose victims take the ways in turn, six more with a random subset of the ways held by upgrades or forwarded reads that are answered late (in the last of them a new core reads each victim as soon as its eviction is seen), a miss whose set is entirely held (parking) by upgrades in entries that start at 0 to 22 by slice, six misses parked behind 0 to 25 open upgrades so that parked requests hold every pending entry in some slice, random traffic over 12 lines of one set, and last the sweep of victims beside held ways, in another set of every slice: a full set of lines with one holder each, then one miss a slice a round with some ways held by upgrades or forwarded reads that are answered late: first the ``k`` ways from the slice's round-robin pointer on, until every pointer has met every ``k`` from 1 to 7 in some slice (ten rounds), then ways 0 to 6 with upgrades of other sets opened first, 0 to 23 by slice, so that the holders sit in entries 0 to 29 over the slices and way 7 is the victim, then the ways from the pointer to the first way whose index has bit 1 set, the last of them held from entry 30 behind 28 to 30 upgrades of other sets, while the miss waits for an entry; each victim must be the first way after the previous victim that no open entry holds
+     - on every slice: two full sets, one in each bank, whose upgrades show that every way kept its entry, a miss in each (two at once, owned victims), ten misses one after another in a full set of shared lines, whose victims take the ways in turn, six more with a random subset of the ways held by upgrades or forwarded reads that are answered late (in the last of them a new core reads each victim as soon as its eviction is seen), a miss whose set is entirely held (parking) by upgrades in entries that start at 0 to 22 by slice, six misses parked behind 0 to 25 open upgrades so that parked requests hold every pending entry in some slice, random traffic over 12 lines of one set, and last the sweep of victims beside held ways, in another set of every slice: a full set of lines with one holder each, then one miss a slice a round with some ways held by upgrades or forwarded reads that are answered late: first the ``k`` ways from the slice's round-robin pointer on, until every pointer has met every ``k`` from 1 to 7 in some slice (ten rounds), then ways 0 to 6 with upgrades of other sets opened first, 0 to 23 by slice, so that the holders sit in entries 0 to 29 over the slices and way 7 is the victim, then the ways from the pointer to the first way whose index has bit 1 set, the last of them held from entry 30 behind 28 to 30 upgrades of other sets, while the miss waits for an entry; each victim must be the first way after the previous victim that no open entry holds. Last, ``OCCUPANCY`` of every slice, where slice 4 must show a peak of 32
    * - ``races``
      - every case file listed in ``tests/cases/index.txt``, then random traffic over six lines, and the ``REQ_COUNT`` of every slice
    * - ``ecc``
@@ -141,9 +143,9 @@ Each run is selected with ``+test=NAME``.
    * - ``ecc_sweep``
      - the full sets of ``ecc``, and before their damaged tags a one-bit error at every bit of every way, spread over the slices (in round ``r`` slice ``s`` damages bit 8 r + (s + w) mod 8 of way ``w``), each written by a sharer's read and corrected by its Evict, which writes only the repaired word
    * - ``core_reset``
-     - two core resets with snoop answers and WriteDone in flight, requests queued for the first cycle after link-up, a register read during the reset (``EPOCH``), the lines of the stale traffic again (their upgrades must snoop only the sharers after the reset), a set of every slice filled before each reset whose lines must all miss after it, and the ``REQ_COUNT`` of every slice after the resets
+     - two core resets with snoop answers and WriteDone in flight, requests queued for the first cycle after link-up, a register read during the reset (``EPOCH``), the lines of the stale traffic again (their upgrades must snoop only the sharers after the reset), a set of every slice filled before each reset whose lines must all miss after it, and the ``REQ_COUNT`` of every slice after the resets. ``OCCUPANCY`` of every slice is read from the first register access after the second reset, and again at the end
    * - ``reg_reset``
-     - register-port resets in the middle of reads and writes, an access in the first ``reg_clk`` cycle after each, with traffic running
+     - register-port resets in the middle of reads and writes, an access in the first ``reg_clk`` cycle after each, with traffic running, then ``OCCUPANCY`` of slice 0 before and right after a register-port reset that cuts a read of it
    * - ``mbist``
      - BIST from the ``mbist_start`` pin and from ``CTRL``, ``STATUS`` during and after, the time the link stays down, then traffic
    * - ``credits``
@@ -152,6 +154,139 @@ Each run is selected with ``+test=NAME``.
 The runs ``storm``, ``conflicts``, ``evict``, ``races`` and ``credits`` end by
 reading ``ECC_STATUS`` of every slice.
 
+Peak occupancy
+--------------
+
+``OCCUPANCY`` bits 21:16 hold the largest count of open pending entries since
+the slice's core reset or the last write of the register. The bench sees the
+pending table only through the ports, so it compares the peak exactly where it
+controls every open entry, and elsewhere only within bounds.
+
+The reference model counts the transactions open in each slice, from a
+request's issue to its completion, and keeps the most that were open at once
+since the slice's last core reset or the sending of the last write of
+``OCCUPANCY``. A pending entry lives within its transaction, and an eviction
+takes the reserved entry beside the miss that caused it, so every read must
+show a peak of at most one above that maximum, and at most 32. The peak must
+also be at least the read's own count, and no lower than the previous read of
+the slice unless a write of the register or a core reset came between. In
+``workload`` the bound is lower still, the largest number of requests that the
+ports have shown open in the slice (REQ flits taken less RSP-out grants naming
+it), plus one once an eviction has been seen, because an entry opens after its
+REQ flit is taken and closes when its grant leaves the slice. Every write of
+``OCCUPANCY`` carries all ones, and none of them may reach the field.
+
+.. list-table::
+   :header-rows: 1
+
+   * - run and phase
+     - reads
+     - peak expected
+   * - ``workload``, warm-up and window
+     - every slice in turn, about seven reads each
+     - within the bounds
+   * - ``workload``, after the traffic
+     - every slice, which must show no open entry
+     - within the bounds, and at least the largest count that the window read in the slice
+   * - ``workload``, restart with no entry open
+     - slices 0 and 5, after a write of every slice
+     - exactly the model's maximum, 0
+   * - ``workload``, held upgrades
+     - every slice, with 31, 27, 22, 13, 30, 19, 9 and 25 upgrades open (slices 0 to 7), each held by its one sharer's SnpInvalid answer
+     - exactly the model's maximum, the number held, and the count exactly the model's open transactions
+   * - ``workload``, restart with upgrades open
+     - every slice, after a write once all but 21, 10, 5, 12, 19, 3, 8 and 17 of them have closed, read once the rest have closed too, with writes of ``ECC_STATUS`` (slice 0) and ``ECC_INJECT`` (slice 1) between. Slices 0 and 1 are read twice
+     - exactly the model's maximum since the write, the number open when it was sent
+   * - ``workload``, sweep
+     - slice 0, as below
+     - exactly 30 or 31, by offset
+   * - ``conflicts``
+     - slice 5 with 33 upgrades queued, then slice 1 and every slice with eight hazard entries live
+     - exactly 31
+   * - ``evict``, at the end
+     - every slice
+     - exactly 32 in slice 4, the others within the bounds
+   * - ``core_reset``, second reset
+     - every slice, from the first register access after ``rst_n`` rises
+     - exactly 0 in every slice that no request has reached since the reset, which must include slice 0
+   * - ``core_reset``, at the end
+     - every slice
+     - above 0
+   * - ``reg_reset``, at the end
+     - slice 0 before and right after a register-port reset that cuts a read of it
+     - the value read before
+
+The peak of the random traffic of ``workload`` cannot be predicted at the
+ports. A request can wait in the intake, and a grant waits for the shared
+RSP-out port for a time that depends on the other slices, so the ports do not
+show when an entry opens or closes. The held phase therefore starts with a
+write at an empty table. There every open transaction of a slice holds its
+entry throughout, so the model's count and maximum are exact. The bench checks
+from the ports that every held upgrade has sent its snoop before a read, and
+that no answer of a held upgrade has entered the block before the reads and
+writes that count it. The answers of the upgrades that close early come 900
+cycles after their snoops and the others 1,900 cycles after.
+
+The 31 of ``conflicts`` is the table less the entry kept for evictions, which
+no request takes, and the run has no eviction. In the parking phase of
+``evict`` slice 4 holds 25 long upgrades and six parked misses, which fill the
+31 usable entries, while an eviction holds the reserved one.
+
+A write in the cycle of an allocation or of a release cannot be placed from
+the ports, since they show neither the register node's cycle of an access nor
+the cycle in which an entry opens. The sweep of ``workload`` makes both cases
+happen. A ReadShared miss in slice 0, which needs no snoop and holds its entry
+for a few cycles, is sent a chosen number of ``clk`` cycles (the offset) after
+a falling edge of ``clk`` that follows a rising edge of ``reg_clk``. An access
+of ``OCCUPANCY`` starts on the next falling edge of ``reg_clk``. Because
+``reg_clk`` is exactly eight ``clk`` periods, each offset puts the request one
+cycle later against the node's cycle of the access.
+
+First, reads with no other entry open in slice 0 run from offset 6 until two
+offsets past the last one that counts the request. The count must be 0 or 1,
+and the offsets that read 1 (9 to 11 on the RTL) must follow one another and
+start at 8 or later. Then 30 upgrades of slice 0 are held open, and a write
+followed by a read is made at every offset from two before the first counted
+one to three after the last. Each read must show 30 open entries and the peak
+given below, where ``f`` and ``l`` are the first and last offsets that the
+reads counted. At ``f`` the count falls back to 30 in the cycle after the write,
+so a restart at 31 reads back only if all five low bits of the restarted value
+are right.
+
+.. list-table::
+   :header-rows: 1
+
+   * - offset
+     - the request at the node's cycle of the write
+     - peak expected
+   * - ``f`` - 2, ``f`` - 1
+     - released two or more cycles before
+     - 30
+   * - ``f``, ``f`` + 1
+     - released in the cycle before the write, or in its cycle
+     - 31, the release is in the restarted value
+   * - ``l``
+     - allocated two cycles before, and counted
+     - 31
+   * - ``l`` + 1, ``l`` + 2
+     - allocated in the cycle before the write, or in its cycle
+     - 31, taken into the peak when the count shows it
+   * - ``l`` + 3
+     - allocated after the write
+     - 31
+
+This pins down that a write restarts the peak from the count of the very cycle
+that a read started on the same edge would return. A restart from the count of
+the cycle before would read 31 at ``f`` - 1, and one from the cycle after would
+read 30 at ``f``. The sweep shows both sides of that boundary. It assumes that
+a read and a write started on the same edge reach the node in the same cycle,
+as both take the same path through the register port and the ring. It does not
+check the two-cycle lag of the count behind the table, which the ports cannot
+see, and at ``l`` + 1 and ``l`` + 2 the peak reads as it would for an
+allocation after the write, because the entry reaches the peak once the count
+shows it. The sweep therefore shows the documented outcome of an allocation in
+the write's cycle, not that the restarted value itself left the entry out.
+
 Case files
 ----------
 
diff --git a/tb/hn_ref_model.sv b/tb/hn_ref_model.sv
index cd265a5..639115f 100644
--- a/tb/hn_ref_model.sv
+++ b/tb/hn_ref_model.sv
@@ -26,6 +26,11 @@ package hn_ref_model_pkg;
     longint latency_sum_by_op[5];
     bit failed;
 
+    // open transactions by slice, and the most open at once since the last peak restart
+    int slice_open[8];
+    int slice_open_max[8];
+    int peak_read[8];
+
     function new();
       last_version = 0;
       cycle = 0;
@@ -35,6 +40,11 @@ package hn_ref_model_pkg;
         completed_by_op[i] = 0;
         latency_sum_by_op[i] = 0;
       end
+      foreach (slice_open[i]) begin
+        slice_open[i] = 0;
+        slice_open_max[i] = 0;
+        peak_read[i] = 0;
+      end
     endfunction
 
     function void fail(string message);
@@ -66,6 +76,9 @@ package hn_ref_model_pkg;
       entry.op = op;
       entry.issue_cycle = cycle;
       open_transactions[key(core, txn)] = entry;
+      slice_open[slice_of(line)]++;
+      if (slice_open[slice_of(line)] > slice_open_max[slice_of(line)])
+        slice_open_max[slice_of(line)] = slice_open[slice_of(line)];
     endfunction
 
     function transaction_t lookup(logic [5:0] core, logic [7:0] txn, string what);
@@ -89,6 +102,7 @@ package hn_ref_model_pkg;
         completed_by_op[entry.op]++;
         latency_sum_by_op[entry.op] += cycle - entry.issue_cycle;
         open_transactions.delete(key(core, txn));
+        slice_open[slice_of(entry.line)]--;
       end
     endfunction
 
@@ -235,6 +249,39 @@ package hn_ref_model_pkg;
 
     function void drop_all();
       open_transactions.delete();
+      foreach (slice_open[i])
+        slice_open[i] = 0;
+    endfunction
+
+    // peak of open pending entries
+    // an entry lives within its transaction, and an eviction takes the reserved entry
+    // beside the miss that caused it, so the peak is at most one above the most
+    // transactions open at once since a core reset or since a write was sent
+    function int peak_bound(int slice);
+      return slice_open_max[slice] < 32 ? slice_open_max[slice] + 1 : 32;
+    endfunction
+
+    function void peak_restart(int slice);
+      slice_open_max[slice] = slice_open[slice];
+      peak_read[slice] = 0;
+    endfunction
+
+    function void peak_reset();
+      foreach (slice_open_max[i]) begin
+        slice_open_max[i] = slice_open[i];
+        peak_read[i] = 0;
+      end
+    endfunction
+
+    function void occupancy(int slice, int count, int peak, int bound);
+      if (count > 32 || peak < count)
+        fail($sformatf("OCCUPANCY of slice %0d reads %0d open entries and a peak of %0d", slice, count, peak));
+      if (peak < peak_read[slice])
+        fail($sformatf("peak of slice %0d fell from %0d to %0d with no write or core reset", slice, peak_read[slice],
+                       peak));
+      if (peak > bound)
+        fail($sformatf("peak of slice %0d reads %0d, above the bound of %0d", slice, peak, bound));
+      peak_read[slice] = peak;
     endfunction
 
     function void report_latency();
diff --git a/tb/mastic_hn_tb.sv b/tb/mastic_hn_tb.sv
index e5c495c..080a41d 100644
--- a/tb/mastic_hn_tb.sv
+++ b/tb/mastic_hn_tb.sv
@@ -1053,6 +1053,49 @@ module mastic_hn_tb;
     return 16'h1000 | 16'(slice << 8) | 16'(register);
   endfunction
 
+  // occupancy reads
+  // in workload the peak also stays within the most requests that the ports have shown
+  // open in the slice, plus the entry kept for evictions once an eviction has been seen
+  int port_slice_peak[8];
+  bit peak_port_bound;
+
+  function automatic int peak_bound(int slice);
+    int bound;
+    int port_bound;
+    bound = ref_model.peak_bound(slice);
+    port_bound = port_slice_peak[slice];
+    if (snoops_by_opcode[SNP_EVICT] + snoops_by_opcode[SNP_EVICT_OWNER] > 0)
+      port_bound++;
+    if (peak_port_bound && port_bound < bound)
+      bound = port_bound;
+    return bound;
+  endfunction
+
+  task automatic occupancy_read(int slice, output logic [31:0] value);
+    reg_read(slice_reg(slice, 5), value);
+    ref_model.occupancy(slice, value[5:0], value[21:16], peak_bound(slice));
+  endtask
+
+  // where every open transaction of the slice holds an entry throughout, the model's
+  // count and maximum are exact
+  task automatic occupancy_model(int slice, string what);
+    occupancy_expect(slice, ref_model.slice_open[slice], ref_model.slice_open_max[slice], what);
+  endtask
+
+  task automatic occupancy_expect(int slice, int count, int peak, string what);
+    logic [31:0] value;
+    occupancy_read(slice, value);
+    if (value[5:0] != count || value[21:16] != peak)
+      fail($sformatf("%s: slice %0d reads %0d open entries and a peak of %0d, expected %0d and %0d", what, slice,
+                     value[5:0], value[21:16], count, peak));
+  endtask
+
+  // any data restarts the peak, so none of it may reach the field
+  task automatic occupancy_restart(int slice);
+    ref_model.peak_restart(slice);
+    reg_write_word(slice_reg(slice, 5), 32'hFFFF_FFFF);
+  endtask
+
   // cycle waits
   task automatic wait_cycles(int count);
     repeat (count) @(negedge clk);
@@ -1137,6 +1180,7 @@ module mastic_hn_tb;
         fail("mesh_link_up did not fall after rst_n was asserted");
     end
     directory_lost();
+    ref_model.peak_reset();
     epoch = epoch + 3'd1;
     foreach (req_per_slice[s])
       req_per_slice[s] = 0;
@@ -1306,9 +1350,12 @@ module mastic_hn_tb;
         port_open[slice_of(req_flit[62:17])]++;
       if (rspout_valid)
         port_open[rspout_flit[20:18]]--;
-      foreach (port_open[s])
+      foreach (port_open[s]) begin
         if (port_open[s] > port_peak)
           port_peak = port_open[s];
+        if (port_open[s] > port_slice_peak[s])
+          port_slice_peak[s] = port_open[s];
+      end
       if (snp_valid && snp_flit[2:0] == SNP_INVALID)
         snoop_sent[snp_flit[62:55]] = port_cycle;
       if (rspin0_valid)
@@ -1338,8 +1385,10 @@ module mastic_hn_tb;
       upgrade.line = make_line(i % 8, (i / 8) % 512, 5000 + i);
       upgrades.push_back(upgrade);
     end
-    foreach (port_open[s])
+    foreach (port_open[s]) begin
       port_open[s] = 0;
+      port_slice_peak[s] = 0;
+    end
     port_peak = 0;
     port_cycle = 0;
     trip_min = 1 << 30;
@@ -1365,6 +1414,12 @@ module mastic_hn_tb;
     next = 0;
     elapsed = 0;
     start_count = 0;
+    peak_port_bound = 1;
+    occupancy_watch = 1;
+    occupancy_reading = 1;
+    fork
+      watch_occupancy();
+    join_none
     while (elapsed < warm + window) begin
       @(negedge clk);
       elapsed++;
@@ -1378,6 +1433,7 @@ module mastic_hn_tb;
       end
     end
     end_count = requests_sent;
+    occupancy_watch = 0;
     drain(3000, "workload upgrades");
     port_watch = 0;
 
@@ -1399,6 +1455,239 @@ module mastic_hn_tb;
       fail($sformatf("snoop round trip %0d to %0d cycles, not 200", trip_min, trip_max));
     if (port_peak > 32)
       fail($sformatf("%0d requests open in one slice, above the 32 pending entries", port_peak));
+    wait (!occupancy_reading);
+    peaks_after_traffic();
+    peak_port_bound = 0;
+    held_peaks();
+    peak_sweep();
+  endtask
+
+  // occupancy reads during the workload's window, slices in turn
+  bit occupancy_watch;
+  bit occupancy_reading;
+  int count_read[8];
+
+  task automatic watch_occupancy();
+    logic [31:0] value;
+    int slice;
+    slice = 0;
+    while (occupancy_watch) begin
+      occupancy_read(slice, value);
+      if (value[5:0] > count_read[slice])
+        count_read[slice] = value[5:0];
+      slice = (slice + 1) % 8;
+    end
+    occupancy_reading = 0;
+  endtask
+
+  // the ports cannot give the exact peak of random traffic, because requests wait in the
+  // intake and grants wait for the shared RSP-out port for varying times
+  task automatic peaks_after_traffic();
+    logic [31:0] value;
+    string text;
+    text = "";
+    for (int s = 0; s < 8; s++) begin
+      occupancy_read(s, value);
+      if (value[5:0] != 0)
+        fail($sformatf("slice %0d shows %0d open entries after the workload drained", s, value[5:0]));
+      if (value[21:16] < count_read[s])
+        fail($sformatf("peak of slice %0d reads %0d after the workload, below the %0d entries read open", s,
+                       value[21:16], count_read[s]));
+      text = {text, $sformatf(" %0d (%0d to %0d)", value[21:16], count_read[s], peak_bound(s))};
+    end
+    $display("note: peak of each slice after the workload, with its bounds:%s", text);
+  endtask
+
+  // upgrades held open by late SnpInvalid answers, of which the first kept_count stay
+  // open past a restart
+  int held_count[8] = '{31, 27, 22, 13, 30, 19, 9, 25};
+  int kept_count[8] = '{21, 10, 5, 12, 19, 3, 8, 17};
+
+  function automatic logic [45:0] held_line(int s, int k);
+    return make_line(s, 300 + k, 20000 + 32 * s + k);
+  endfunction
+
+  // kept upgrades come from clusters 4 to 7, whose sharers answer last
+  function automatic int held_core(int s, int k);
+    return (k < kept_count[s] ? 32 : 0) + (8 * s + k) % 32;
+  endfunction
+
+  // the first `count` held upgrades of a slice still wait for their answers
+  function automatic bit held_waiting(int s, int count);
+    for (int k = 0; k < count; k++)
+      if (!invalid_unanswered.exists(held_line(s, k)) || invalid_unanswered[held_line(s, k)] == 0)
+        return 0;
+    return 1;
+  endfunction
+
+  function automatic bit early_closed(int s);
+    for (int k = kept_count[s]; k < held_count[s]; k++)
+      if (line_busy(held_core(s, k), held_line(s, k)))
+        return 0;
+    return 1;
+  endfunction
+
+  task automatic wait_snoops(int first, int count, string what);
+    int waited;
+    waited = 0;
+    while (snoop_flits - first < count) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 1000)
+        fail($sformatf("%s: %0d of %0d snoops sent", what, snoop_flits - first, count));
+    end
+  endtask
+
+  task automatic held_peaks();
+    int total;
+    int snoops_before;
+    int waited;
+    for (int s = 0; s < 8; s++)
+      for (int k = 0; k < held_count[s]; k++) begin
+        must_issue(held_core(s, k), OP_READ_SHARED, held_line(s, k));
+        must_issue(cluster_mate(held_core(s, k)), OP_READ_SHARED, held_line(s, k));
+      end
+    drain(3000, "sharers of held upgrades");
+
+    // restart with no entry open
+    for (int s = 0; s < 8; s++)
+      occupancy_restart(s);
+    occupancy_model(0, "restart with no entry open");
+    occupancy_model(5, "restart with no entry open");
+
+    // every upgrade open at once, the kept ones sent first
+    for (int c = 0; c < CORES; c++)
+      snoop_delay[c] = c < 32 ? 900 : 1900;
+    snoops_before = snoop_flits;
+    total = 0;
+    for (int early = 0; early < 2; early++)
+      for (int s = 0; s < 8; s++)
+        for (int k = early ? kept_count[s] : 0; k < (early ? held_count[s] : kept_count[s]); k++) begin
+          must_issue(held_core(s, k), OP_CLEAN_UNIQUE, held_line(s, k));
+          total++;
+        end
+    wait_snoops(snoops_before, total, "held upgrades");
+    for (int s = 0; s < 8; s++) begin
+      occupancy_model(s, "upgrades held open");
+      if (!held_waiting(s, held_count[s]))
+        fail($sformatf("a held upgrade of slice %0d was answered before its occupancy was read", s));
+    end
+
+    // restart once the early ones have closed
+    for (int s = 0; s < 8; s++) begin
+      waited = 0;
+      while (!early_closed(s)) begin
+        @(negedge clk);
+        waited++;
+        if (waited > 2000)
+          fail($sformatf("early held upgrades of slice %0d did not close", s));
+      end
+      occupancy_restart(s);
+      if (!held_waiting(s, kept_count[s]))
+        fail($sformatf("a kept upgrade of slice %0d was answered before the restart", s));
+    end
+    drain(4000, "held upgrades");
+
+    // neither the closes, nor a write of another register, nor a read may move it
+    reg_write_word(slice_reg(0, 0), 32'h0);
+    reg_write_word(slice_reg(1, 4), 32'h0);
+    for (int s = 0; s < 8; s++)
+      occupancy_model(s, "restart with kept upgrades open, after they closed");
+    occupancy_model(0, "second read after the kept upgrades closed");
+    occupancy_model(1, "second read after the kept upgrades closed");
+    set_delays(8);
+  endtask
+
+  // peak sweep
+  // a ReadShared miss in slice 0 is sent offset cycles after a fixed point, and the access
+  // starts on the next falling edge of reg_clk, eight cycles a period, so each offset
+  // moves the request one cycle against the register node's cycle of the access
+  int sweep_requests_sent;
+
+  task automatic sweep_point(bit write, int offset, output logic [31:0] value);
+    logic [45:0] line;
+    line = make_line(0, 400 + sweep_requests_sent % 64, 21000 + sweep_requests_sent);
+    sweep_requests_sent++;
+    @(posedge reg_clk);
+    @(negedge clk);
+    fork
+      if (write)
+        occupancy_restart(0);
+      else
+        occupancy_read(0, value);
+      begin
+        wait_cycles(offset);
+        must_issue(1, OP_READ_SHARED, line);
+      end
+    join
+    wait_done(1, line, 1000);
+  endtask
+
+  function automatic logic [45:0] sweep_held_line(int k);
+    return make_line(0, 470 + k, 21200 + k);
+  endfunction
+
+  task automatic peak_sweep();
+    logic [31:0] value;
+    int first;
+    int last;
+    int offset;
+    int snoops_before;
+    int peak;
+    string text;
+
+    // reads, with the table otherwise empty
+    first = -1;
+    last = -1;
+    offset = 6;
+    while (last < 0 || offset < last + 3) begin
+      sweep_point(0, offset, value);
+      if (value[5:0] > 1)
+        fail($sformatf("slice 0 shows %0d open entries with one request sent", value[5:0]));
+      if (value[5:0] == 1) begin
+        if (first < 0)
+          first = offset;
+        else if (last != offset - 1)
+          fail($sformatf("reads counted the sweep's request at offsets %0d to %0d and again at %0d", first, last,
+                         offset));
+        last = offset;
+      end
+      offset++;
+      if (offset > 64)
+        fail("no read of the peak sweep counted its request");
+    end
+    if (first < 8)
+      fail($sformatf("the peak sweep's reads counted its request from offset %0d, before the sweep's start", first));
+
+    // restarts with 30 entries held, so that a restart at 31 needs every low bit
+    for (int k = 0; k < 30; k++) begin
+      must_issue(24 + k % 8, OP_READ_SHARED, sweep_held_line(k));
+      must_issue(cluster_mate(24 + k % 8), OP_READ_SHARED, sweep_held_line(k));
+    end
+    drain(2000, "sharers of the sweep's held upgrades");
+    set_delays(1600);
+    snoops_before = snoop_flits;
+    for (int k = 0; k < 30; k++)
+      must_issue(24 + k % 8, OP_CLEAN_UNIQUE, sweep_held_line(k));
+    wait_snoops(snoops_before, 30, "held upgrades of the peak sweep");
+    text = "";
+    for (offset = first - 2; offset <= last + 3; offset++) begin
+      sweep_point(1, offset, value);
+      occupancy_read(0, value);
+      peak = value[21:16];
+      text = {text, $sformatf(" %0d", peak)};
+      if (value[5:0] != 30 || peak != (offset < first ? 30 : 31))
+        fail($sformatf("restart at offset %0d of the peak sweep: %0d open entries and a peak of %0d, expected 30 and %0d",
+                       offset, value[5:0], peak, offset < first ? 30 : 31));
+    end
+    for (int k = 0; k < 30; k++)
+      if (!invalid_unanswered.exists(sweep_held_line(k)) || invalid_unanswered[sweep_held_line(k)] == 0)
+        fail("a held upgrade of the peak sweep was answered during the sweep");
+    drain(3000, "held upgrades of the peak sweep");
+    occupancy_expect(0, 0, 31, "after the peak sweep");
+    $display("note: peak sweep counted its request at offsets %0d to %0d; restarts from offset %0d read%s", first,
+             last, first - 2, text);
+    set_delays(8);
   endtask
 
   // storm: upgrades of lines held by every cluster, then three-snoop upgrades
@@ -1523,6 +1812,18 @@ module mastic_hn_tb;
     return (core & 56) | ((core + 1) & 7);
   endfunction
 
+  // the 33 upgrades a slice hold every entry but the one kept for evictions, and no set
+  // of this run fills
+  task automatic expect_usable_peak(int slice, logic [31:0] value, string what);
+    int evictions;
+    evictions = snoops_by_opcode[SNP_EVICT] + snoops_by_opcode[SNP_EVICT_OWNER];
+    if (evictions != 0)
+      fail($sformatf("%0d evictions in conflicts, whose sets never fill", evictions));
+    if (value[21:16] != 31)
+      fail($sformatf("peak of slice %0d reads %0d after %s, expected the 31 entries beside the reserved one", slice,
+                     value[21:16], what));
+  endtask
+
   // conflicts: gaps of 1 to 4 cycles, hazards, both lanes, full tables, on every slice
   task automatic test_conflicts();
     logic [45:0] list[$];
@@ -1689,10 +1990,12 @@ module mastic_hn_tb;
         end
     end
     wait_cycles(20);
-    reg_read(slice_reg(5, 5), value);
-    $display("note: slice 5 occupancy %0d pending entries with 33 upgrades queued", value[5:0]);
+    occupancy_read(5, value);
+    $display("note: slice 5 occupancy %0d pending entries, peak %0d, with 33 upgrades queued", value[5:0],
+             value[21:16]);
     if (value[5:0] < 24)
       fail($sformatf("slice 5 holds only %0d open entries with 33 upgrades waiting", value[5:0]));
+    expect_usable_peak(5, value, "33 upgrades queued");
     drain(4000, "full pending table");
     foreach (list[i]) begin
       int k;
@@ -1724,7 +2027,8 @@ module mastic_hn_tb;
     for (int i = 0; i < 64; i++)
       must_issue(8 * (i % 8) + i / 8, OP_WRITE_BACK, list[i]);
     wait_cycles(100);
-    reg_read(slice_reg(1, 5), value);
+    occupancy_read(1, value);
+    expect_usable_peak(1, value, "a full hazard table");
     $display("note: slice 1 has %0d hazard entries live", value[11:8]);
     if (value[11:8] != 8)
       fail($sformatf("slice 1 shows %0d live hazard entries, expected 8", value[11:8]));
@@ -1753,7 +2057,8 @@ module mastic_hn_tb;
       must_issue(8 * (i % 8) + i / 8, OP_WRITE_BACK, list[i]);
     wait_cycles(150);
     for (int s = 0; s < 8; s++) begin
-      reg_read(slice_reg(s, 5), value);
+      occupancy_read(s, value);
+      expect_usable_peak(s, value, "the second full hazard table");
       if (value[11:8] != 8 || hazard_live[s] != 8)
         fail($sformatf("slice %0d shows %0d live hazard entries in the second fill, expected 8 (bench %0d)", s,
                        value[11:8], hazard_live[s]));
@@ -2249,6 +2554,22 @@ module mastic_hn_tb;
     $display("note: %0d SnpEvict and %0d SnpEvictOwner sent", snoops_by_opcode[SNP_EVICT],
              snoops_by_opcode[SNP_EVICT_OWNER]);
     audit_ecc_clean();
+    full_table_peaks();
+  endtask
+
+  // in the parking phase slice 4 holds 25 long upgrades and six parked misses, the 31
+  // usable entries, while an eviction holds the reserved one
+  task automatic full_table_peaks();
+    logic [31:0] value;
+    string text;
+    text = "";
+    for (int s = 0; s < 8; s++) begin
+      occupancy_read(s, value);
+      text = {text, $sformatf(" %0d (at most %0d)", value[21:16], peak_bound(s))};
+      if (s == 4 && value[21:16] != 32)
+        fail($sformatf("peak of slice 4 reads %0d after a full pending table, expected 32", value[21:16]));
+    end
+    $display("note: peak of each slice after evict, with its bound:%s", text);
   endtask
 
   // case files
@@ -2964,10 +3285,15 @@ module mastic_hn_tb;
     check_swept(20000);
     seed_stale_traffic(22000);
     wait_cycles(60);
+    occupancy_reading = 1;
+    fork
+      peaks_after_reset();
+    join_none
     core_reset(25);
     post_reset_traffic(23000);
     drain(4000, "traffic after two core resets");
     check_swept(22000);
+    wait (!occupancy_reading);
     reg_expect(16'h0005, 32'h7, 32'h2, "EPOCH after two core resets");
     set_delays(8);
     mem_write_latency = 30;
@@ -2975,6 +3301,28 @@ module mastic_hn_tb;
     wait_cycles(600);
     traffic_on = 0;
     audit_request_counts();
+    for (int s = 0; s < 8; s++) begin
+      occupancy_read(s, value);
+      if (value[21:16] == 0)
+        fail($sformatf("peak of slice %0d still reads 0 after traffic that followed the core reset", s));
+    end
+  endtask
+
+  // reads from the first reg_clk edge after rst_n rises, where a slice that no request
+  // has reached since the reset must read 0
+  task automatic peaks_after_reset();
+    logic [31:0] value;
+    wait (in_reset);
+    wait (!in_reset);
+    for (int s = 0; s < 8; s++) begin
+      occupancy_read(s, value);
+      if (req_per_slice[s] == 0 && value[21:0] != 0)
+        fail($sformatf("slice %0d reads %0d open entries and a peak of %0d after the core reset, expected 0", s,
+                       value[5:0], value[21:16]));
+      if (s == 0 && req_per_slice[s] != 0)
+        fail("a request reached slice 0 before its first read after the core reset");
+    end
+    occupancy_reading = 0;
   endtask
 
   // register-port reset in the middle of an access
@@ -3029,6 +3377,13 @@ module mastic_hn_tb;
     drain(4000, "traffic across register-port resets");
     if (link_drops != 0)
       fail("mesh_link_up fell during a register-port reset");
+
+    // the peak keeps its value through a register-port reset
+    occupancy_read(0, value);
+    if (req_per_slice[0] != 0 && value[21:16] == 0)
+      fail($sformatf("peak of slice 0 reads 0 after %0d requests", req_per_slice[0]));
+    cut_access(0, slice_reg(0, 5), 0);
+    occupancy_expect(0, 0, value[21:16], "OCCUPANCY right after a register-port reset");
   endtask
 
   // memory BIST on every slice, then traffic
@@ -3215,6 +3570,14 @@ module mastic_hn_tb;
     bist_phase = 0;
     foreach (req_per_slice[s])
       req_per_slice[s] = 0;
+    foreach (port_slice_peak[s])
+      port_slice_peak[s] = 0;
+    peak_port_bound = 0;
+    occupancy_watch = 0;
+    occupancy_reading = 0;
+    foreach (count_read[s])
+      count_read[s] = 0;
+    sweep_requests_sent = 0;
     set_delays(8);
     foreach (next_txn[i]) begin
       next_txn[i] = 0;
