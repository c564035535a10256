diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -86,7 +86,9 @@
 picture's set is committed, that no window beat is taken before a commit, that the readies and ``vec_tvalid``
 are low in core reset, and that no control output is unknown once the core
 has left reset. STATUS is read at the end of each phase against the bits the
-stimulus must have set, then cleared.
+stimulus must have set, then cleared. A block that passed through sets
+POS_ERR when it lies outside the picture and ORDER_ERR otherwise, since from
+release 1.3 the two no longer share ORDER_ERR.
 
 A core reset flushes the blocks in flight. A beat on the first core edge
 after ``rst_n`` falls is taken as lost, and from the second edge on the
@@ -200,19 +202,27 @@
      - DR28
    * - ``picture_wait``
      - Five pictures 90 blocks (720 samples) wide and 8, 8, 16, 16 and 8
-       blocks high, back to back with both streams at full rate. Fails where
-       a block leaves more than 8 cycles after the one before, at a picture
-       change or inside a picture (see `Picture changes`_)
+       blocks high, then pictures of 480x8, 90x8 and 480x16 blocks, back to
+       back with both streams at full rate. Fails where a block leaves more
+       than 8 cycles after the one before, at a picture change or inside a
+       picture (see `Picture changes`_)
      - DR24
    * - ``column_release``
      - Probe blocks that read the oldest column of their window after the
        head has moved nine columns on, while the window stream waits to
        overwrite that column (see `Column release`_)
      - DR1
+   * - ``pos_err``
+     - STATUS.POS_ERR against ORDER_ERR: blocks at WIDTH and at HEIGHT, an
+       order fault, a clear of bit 3 alone and of the other bits alone, a set
+       in the cycle of its clear, and a core reset with a read in the first
+       cycle after it (see `Blocks outside the picture`_)
+     -
 
 Sign-off allows twelve runs, so some tests share one (``+test=A,B``), each
 from its own reset: ``picture_wait`` runs after ``basic``, ``column_release``
-after ``edges`` and ``factor_reads`` after ``pictures``.
+after ``edges``, ``factor_reads`` after ``pictures`` and ``pos_err`` after
+``packet_faults``.
 
 The interface document asks for two-hop chains at no more than five cycles a
 hop while one block leaves every 8 cycles. The ports show the second part:
@@ -327,9 +337,13 @@
 16, 16 and 8 block rows high. They have 90 and 180 columns, 10 and 4 past a
 multiple of the 16 ring slots, so the four changes (8 to 8, 8 to 16, 16 to 16
 and 16 to 8 rows) each start the new picture at another offset from the old
-picture's last columns. Both streams run without gaps and ``vec_tready``
-stays high. Every block is judged against the model as in the other runs,
-and none may pass through.
+picture's last columns. Three pictures at the product's own width follow:
+480x8, 90x8 and 480x16 blocks. A 480-wide picture has 480 or 960 columns, a
+multiple of 16, so it leaves the first slot where it found it, and only the
+90x8 picture between the two wide ones moves it. The first wide picture
+starts at slot 6 and the second at slot 0. Both streams run without gaps and
+``vec_tready`` stays high. Every block is judged against the model as in the
+other runs, and none may pass through.
 
 The wait is taken at the vector output, from the beat with ``vec_tlast`` to
 the next beat. The interface promises a block every 8 cycles while both
@@ -346,27 +360,42 @@
    :header-rows: 1
    :widths: 40 30 30
 
-   * - Change (block rows)
+   * - Change (blocks)
      - Release 1.1 (cycles)
      - Slots numbered on (cycles)
-   * - 8 to 8
+   * - 90x8 to 90x8
      - 40
      - 8
-   * - 8 to 16
+   * - 90x8 to 90x16
      - 40
      - 8
-   * - 16 to 16
+   * - 90x16 to 90x16
      - 264
      - 8
-   * - 16 to 8
+   * - 90x16 to 90x8
      - 264
      - 8
+   * - 90x8 to 480x8
+     - 40
+     - 8
+   * - 480x8 to 90x8
+     - 8
+     - 8
+   * - 90x8 to 480x16
+     - 40
+     - 8
 
 Release 1.1 starts every picture again at slot 0, so the new picture's first
 columns share slots with the old picture's last ones, and its first block
-waits until they are released. The run fails there at all four changes
-(DR24). With the slots numbered on from picture to picture it passes, and the
-longest gap inside a picture is 8 cycles on both.
+waits until they are released. The run fails there at every change out of a
+90-wide picture (DR24). A 480-wide picture ends with its last columns in
+slots 11 to 15, away from the next picture's first slots, so 1.1 loses
+nothing after it. With the slots numbered on from picture to picture the run passes,
+and the longest gap inside a picture is 8 cycles on both. The wide pictures
+were added in release 1.3, and its RTL gave the right-hand column in
+Verilator with seed 1. The run of ``basic`` and ``picture_wait`` then took
+2.0 to 3.2 s of processor time in Verilator, against the 8 s that each run of
+the bench is given.
 
 Firmware commits the first two sets before the streams start. Only PIC_SIZE
 and LIMITS change after that, so each later set is written in a few accesses,
@@ -423,6 +452,69 @@
 overwrite A's slot. A probe at column 30 of this picture caught nothing for
 that reason.
 
+Blocks outside the picture
+--------------------------
+
+From release 1.3 a descriptor whose ``block_x`` is not below WIDTH, or whose
+``block_y`` is not below HEIGHT, passes through with STATUS.POS_ERR (bit 3)
+set, and ORDER_ERR is left to blocks whose columns can no longer arrive.
+``pos_err`` checks the split on one picture of 16x8 blocks. Column 0 opens
+the picture, and every later step uses that open picture with nothing else
+in flight:
+
+#. Block (16, 3) at WIDTH, then block (5, 8) at HEIGHT. Each must read as
+   POS_ERR alone, and is cleared.
+#. A set of POS_ERR in the cycle of its clear (see below).
+#. The rest of the picture but its last block. Column 13 is never sent, so
+   the blocks of columns 9 to 15 pass through once column 14 arrives, and
+   STATUS must show ORDER_ERR and COL_SKIP without POS_ERR.
+#. Block (17, 6) sets POS_ERR beside them, and a write of bit 3 must clear it
+   alone. Block (2, 300) sets it again, and a write of bits 0 to 2 must leave
+   it set.
+#. Block (16, 7) sets it once more, and ``rst_n`` falls for 20 ns. The first
+   read of STATUS starts on the first ``pclk`` edge after ``rst_n`` rises and
+   is repeated while it ends with PSLVERR, which the interface allows for 4
+   ``pclk`` periods. The first read that completes must give 0.
+
+Every read is compared with the model and with the two error bits that the
+step must show.
+
+The same-cycle case has to be arranged from the ports, because sign-off does
+not let the bench look inside the design. Each trial presents one block
+outside the picture and starts one access to STATUS on a ``pclk`` edge. Its
+lead is the number of core edges from the first core edge after the access
+phase begins (where the request enters the synchronizer) to the block's
+output beat. The access executes a fixed number of cycles after the first
+of these, and POS_ERR is set a fixed number of cycles before the second, so
+one lead puts a read and a write in the same cycle against the set. An
+access that a factor lookup holds back moves to the same later cycle in both
+cases. Because the intake decides only in phase 0 of its slot, the bench
+presents each descriptor at a fixed phase and picks the ``pclk`` edge that
+gives the lead it aims at.
+
+Sixteen reads, at leads 38 to 53 in Verilator, find the shortest lead at
+which a read misses POS_ERR. A read returns STATUS as it stood before its own
+cycle, so that read ran in the cycle of the set. A write of bit 3 at that
+lead must leave POS_ERR set, and a write one lead shorter, one cycle later,
+must clear it. The run fails when the reads do not cross the set, when a
+read at a longer lead sees the bit that one at a shorter lead missed, or
+when no write lands at either lead. The set falls at lead 46 with seeds 1
+to 6, and with seed 1 in the four-state simulator.
+
+Scratch runs that watched the register's access strobe and its POS_ERR input
+inside the design, with seeds 1 to 6, saw the write at lead 46 execute in the
+cycle of the set, and the write at lead 45 three cycles after it, behind the
+block's two factor lookups. One read, at lead 46, ran in the cycle of the
+set.
+
+The case fails on the RTL of release 1.2, where nothing sets bit 3. It was
+also seen to fail on two scratch copies. In one the register let a clear win
+over a set in the same cycle, and ``pos_err`` ended with "write at lead 46
+cleared POS_ERR, where a read did not yet see the set". In the other each
+write was aimed one cycle late, so the writes landed at leads 45 and 44, and
+the run ended with "no write of STATUS ran in the cycle in which POS_ERR is
+set".
+
 Running it
 ----------
 
@@ -467,6 +559,10 @@
    the master is not completed in reset.
 #. The first packet after a core reset is never outside the picture in this
    bench, because the table does not say which rule comes first.
+#. The interface does not say what a read of STATUS returns in the cycle in
+   which hardware sets a bit. ``pos_err`` takes it to return the value from
+   before that cycle, as a register read does, and uses that read to find
+   the cycle of the set.
 
 Assertions before the first reset
 ---------------------------------
diff -ru a/tb/mvr_check_pkg.sv b/tb/mvr_check_pkg.sv
--- a/tb/mvr_check_pkg.sv
+++ b/tb/mvr_check_pkg.sv
@@ -16,6 +16,7 @@
     bit pkt_drop = 0;
     bit col_skip = 0;
     bit order_err = 0;
+    bit pos_err = 0;
 
     // intake
     int intake_picture = 0;
@@ -155,7 +156,7 @@
     unrefined = unrefined_result(record.desc, regs);
 
     // a block outside the picture always passes through
-    if (int'(record.desc.block_x) >= regs.width || int'(record.desc.block_y) >= regs.height) begin
+    if (outside_picture(record.desc, regs)) begin
       may_pass = 1;
       if (got == unrefined)
         return JUDGE_UNREFINED;
diff -ru a/tb/mvr_model_pkg.sv b/tb/mvr_model_pkg.sv
--- a/tb/mvr_model_pkg.sv
+++ b/tb/mvr_model_pkg.sv
@@ -11,6 +11,7 @@
   localparam int STATUS_ORDER_ERR = 0;
   localparam int STATUS_PKT_DROP  = 1;
   localparam int STATUS_COL_SKIP  = 2;
+  localparam int STATUS_POS_ERR   = 3;
 
   // descriptor and output word
   typedef struct packed {
@@ -214,6 +215,11 @@
     scaled[3] = scale_component(signed16(desc.mv1_y), signed10(desc.old_dist1), signed10(desc.new_dist1), regs);
   endfunction
 
+  // A descriptor outside the picture passes through and sets STATUS.POS_ERR
+  function automatic bit outside_picture(mvr_desc_t desc, mvr_regset regs);
+    return int'(desc.block_x) >= regs.width || int'(desc.block_y) >= regs.height;
+  endfunction
+
   // Pass-through result
   function automatic mvr_result_t unrefined_result(mvr_desc_t desc, mvr_regset regs);
     mvr_result_t result;
diff -ru a/tb/mvr_tb.sv b/tb/mvr_tb.sv
--- a/tb/mvr_tb.sv
+++ b/tb/mvr_tb.sv
@@ -383,7 +383,10 @@
       end
     end else begin
       outputs_unrefined++;
-      record.epoch.order_err = 1;
+      if (outside_picture(record.desc, record.epoch.commits[record.picture]))
+        record.epoch.pos_err = 1;
+      else
+        record.epoch.order_err = 1;
     end
     if (vec_tlast !== record.last)
       fail($sformatf("vec_tlast %b for block (%0d,%0d), descriptor had %b", vec_tlast,
@@ -807,16 +810,22 @@
     repeat (20) @(posedge clk);
   endtask
 
-  // Reads STATUS against the bits the stimulus must have set, then clears them
-  // one at a time, so each bit's clear is seen on its own
-  task automatic check_status();
-    logic [31:0] expected;
-    expected = '0;
+  // STATUS as the stimulus so far must have set it
+  function automatic logic [31:0] status_expected();
+    logic [31:0] expected = '0;
     expected[STATUS_ORDER_ERR] = current_epoch.order_err;
     expected[STATUS_PKT_DROP] = current_epoch.pkt_drop;
     expected[STATUS_COL_SKIP] = current_epoch.col_skip;
+    expected[STATUS_POS_ERR] = current_epoch.pos_err;
+    return expected;
+  endfunction
+
+  // Reads STATUS against the bits the stimulus must have set, then clears them
+  // one at a time, so each bit's clear is seen on its own
+  task automatic check_status();
+    logic [31:0] expected = status_expected();
     apb_read_expect(ADDR_STATUS, expected);
-    for (int k = 2; k >= 0; k--) begin
+    for (int k = STATUS_POS_ERR; k >= 0; k--) begin
       if (expected[k]) begin
         apb_write_expect(ADDR_STATUS, 32'h1 << k, APB_OKAY);
         expected[k] = 1'b0;
@@ -828,6 +837,7 @@
     current_epoch.order_err = 0;
     current_epoch.pkt_drop = 0;
     current_epoch.col_skip = 0;
+    current_epoch.pos_err = 0;
   endtask
 
   task automatic run_frames(mvr_frame frames[$], int commit_delay_frame = -1, int commit_delay_cycles = 0);
@@ -941,6 +951,7 @@
       case (tests[i])
         "backpressure", "resets", "core_reset", "pictures", "factor_reads": watchdog_us += 120;
         "packet_faults": watchdog_us += 200;
+        "picture_wait": watchdog_us += 180;
         default: watchdog_us += 60;
       endcase
 
@@ -960,6 +971,7 @@
         "factor_reads":   test_factor_reads();
         "picture_wait":   test_picture_wait();
         "column_release": test_column_release();
+        "pos_err":        test_pos_err();
         default:          fail($sformatf("unknown test %s", tests[i]));
       endcase
     finish_run();
diff -ru a/tb/mvr_tb_tests.svh b/tb/mvr_tb_tests.svh
--- a/tb/mvr_tb_tests.svh
+++ b/tb/mvr_tb_tests.svh
@@ -980,12 +980,15 @@
     check_status();
   endtask
 
-  // Pictures 720 samples wide back to back at the full block rate. Neither
-  // 180 nor 90 columns is a multiple of the 16 ring slots.
+  // Pictures 720 samples wide back to back at the full block rate, then the
+  // product's 480 blocks. Neither 180 nor 90 columns is a multiple of the 16
+  // ring slots, while 480 and 960 are, so only the 90-wide picture between the
+  // two wide ones moves the first slot of the second.
   task automatic test_picture_wait();
     mvr_frame frames[$];
     mvr_frame_settings frame_settings;
-    int heights[5] = '{8, 8, 16, 16, 8};
+    int widths[8] = '{90, 90, 90, 90, 90, 480, 90, 480};
+    int heights[8] = '{8, 8, 16, 16, 8, 8, 8, 16};
     longint change_waits[$];
     longint commit_cycle[int];
     longint steady_wait = 0;
@@ -997,9 +1000,9 @@
     ready_mode = 0;
 
     foreach (heights[f]) begin
-      frame_settings = settings(90, heights[f]);
+      frame_settings = settings(widths[f], heights[f]);
       frame_settings.max_hops = f % 3;
-      frames.push_back(frame_of($sformatf("picture wait %0dx%0d", 90, heights[f]), frame_settings));
+      frames.push_back(frame_of($sformatf("picture wait %0dx%0d", widths[f], heights[f]), frame_settings));
     end
 
     // Both sets are committed before the streams start, and every later set
@@ -1035,8 +1038,8 @@
         steady_wait = gap;
     end
     foreach (change_waits[k])
-      $display("picture_wait: change %0d (%0d to %0d block rows), %0d cycles from the last block to the next",
-               k + 1, heights[k], heights[k + 1], change_waits[k]);
+      $display("picture_wait: change %0d (%0dx%0d to %0dx%0d blocks), %0d cycles from the last block to the next",
+               k + 1, widths[k], heights[k], widths[k + 1], heights[k + 1], change_waits[k]);
     $display("picture_wait: longest gap inside a picture %0d cycles", steady_wait);
     if (change_waits.size() != frames.size() - 1)
       fail($sformatf("%0d picture changes seen at the output, expected %0d", change_waits.size(), frames.size() - 1));
@@ -1117,3 +1120,372 @@
       fail($sformatf("%0d blocks passed through unrefined", outputs_unrefined - unrefined_before));
     check_status();
   endtask
+
+  // Descriptors queued one by one, outside drive_descriptors
+  task automatic queue_descriptor(mvr_frame frame, mvr_desc_t desc);
+    desc_entry_t entry;
+    desc_frames.push_back(frame);
+    entry.idle = 0;
+    entry.item = desc_frames.size() - 1;
+    entry.data = desc;
+    entry.last = 1'b0;
+    desc_source.push_back(entry);
+  endtask
+
+  task automatic drain_descriptors();
+    while (desc_source.size() > 0)
+      @(posedge clk);
+    wait_drain();
+  endtask
+
+  // The frame with the packets of columns first to last, but the skipped one
+  function automatic mvr_frame packets_of(mvr_frame frame, int first, int last, int skipped);
+    mvr_frame part = new(frame.name);
+    part.picture = frame.picture;
+    part.regs = frame.regs;
+    foreach (frame.packets[k])
+      if (frame.packets[k].column >= first && frame.packets[k].column <= last && frame.packets[k].column != skipped)
+        part.packets.push_back(frame.packets[k]);
+    return part;
+  endfunction
+
+  // Reads STATUS against the model, and against the two error bits that the
+  // step must show
+  task automatic expect_status(string step, bit order_err, bit pos_err);
+    logic [31:0] value;
+    apb_status_e status;
+    apb_access(1'b0, ADDR_STATUS, '0, value, status);
+    if (status != APB_OKAY) begin
+      fail($sformatf("%s: read of STATUS ended %s", step, status.name()));
+      return;
+    end
+    if (value[STATUS_POS_ERR] !== pos_err)
+      fail($sformatf("%s: STATUS.POS_ERR reads %b, expected %b (STATUS %h)", step, value[STATUS_POS_ERR], pos_err, value));
+    if (value[STATUS_ORDER_ERR] !== order_err)
+      fail($sformatf("%s: STATUS.ORDER_ERR reads %b, expected %b (STATUS %h)", step, value[STATUS_ORDER_ERR], order_err,
+                     value));
+    if (value !== status_expected())
+      fail($sformatf("%s: STATUS reads %h, the model expects %h", step, value, status_expected()));
+  endtask
+
+  task automatic clear_status(logic [31:0] bits);
+    apb_write_expect(ADDR_STATUS, bits, APB_OKAY);
+    if (bits[STATUS_ORDER_ERR])
+      current_epoch.order_err = 0;
+    if (bits[STATUS_PKT_DROP])
+      current_epoch.pkt_drop = 0;
+    if (bits[STATUS_COL_SKIP])
+      current_epoch.col_skip = 0;
+    if (bits[STATUS_POS_ERR])
+      current_epoch.pos_err = 0;
+  endtask
+
+  // Core edge k rises at clk_first_edge_ns + (k - 1) periods and sets cycle to k
+  function automatic longint core_edge_after(real time_ns);
+    real since = (time_ns - clk_first_edge_ns) / clk_period_ns;
+    if (since < 0.0)
+      return 1;
+    return longint'($floor(since)) + 2;
+  endfunction
+
+  function automatic bit core_edge_near(real time_ns);
+    real since = (time_ns - clk_first_edge_ns) / clk_period_ns;
+    real phase = since - $floor(since);
+    return phase < 0.06 || phase > 0.94;
+  endfunction
+
+  // One access to STATUS against one descriptor outside the picture. The
+  // descriptor is presented aim core edges before the first core edge after
+  // the pclk edge that takes the access phase. The outcome is placed by lead,
+  // the core edges from that one to the block's output beat, which fixes
+  // where the access meets the set in the core for reads and writes alike.
+  typedef struct {
+    bit write;
+    int aim;
+    int lead;
+    bit seen;
+  } status_trial_t;
+
+  task automatic status_trial(mvr_frame frame, mvr_frame_settings frame_settings, bit write, int aim,
+                              ref status_trial_t trials[$]);
+    real now;
+    int edges;
+    longint request_edge = 0;
+    longint present_edge = 0;
+    longint seen_edge = 0;
+    real access_ns = 0.0;
+    int outputs_before = outputs_total;
+    int waited = 0;
+    logic [31:0] value;
+    apb_status_e status;
+    status_trial_t trial;
+    mvr_desc_t desc = test_random.chance(50)
+                      ? random_descriptor(content_random, frame_settings, frame_settings.width, test_random.range(0, 7))
+                      : random_descriptor(content_random, frame_settings, test_random.range(0, 15), frame_settings.height);
+
+    // The descriptor's edge keeps one place in the intake's 8-cycle slot, so
+    // that the lead follows the aim.
+    @(posedge pclk);
+    now = $realtime / 1ns;
+    for (edges = 2; edges < 64; edges++) begin
+      real access = now + (edges + 1) * pclk_period_ns;
+      if (core_edge_near(access))
+        continue;
+      request_edge = core_edge_after(access);
+      present_edge = request_edge - aim;
+      if (present_edge > core_edge_after(now) + 1 && (present_edge - release_cycle) % 8 == 0)
+        break;
+    end
+    if (edges == 64) begin
+      fail($sformatf("no pclk edge found for a STATUS access %0d core edges after its descriptor", aim));
+      return;
+    end
+
+    // PSEL rises half a pclk period before edge number edges. An access
+    // started on a pclk edge races the master's own always block, and in
+    // this simulator it may then take its access phase one edge early.
+    fork
+      begin
+        repeat (edges - 1) @(posedge pclk);
+        @(negedge pclk);
+        apb_access(write, ADDR_STATUS, write ? 32'h1 << STATUS_POS_ERR : 32'h0, value, status, 1);
+      end
+      begin
+        while (cycle < present_edge - 1)
+          @(negedge clk);
+        queue_descriptor(frame, desc);
+        @(negedge clk);
+        if (cycle != present_edge || desc_tvalid !== 1'b1)
+          fail($sformatf("descriptor of the STATUS access not presented on core edge %0d", present_edge));
+      end
+      begin
+        do
+          @(negedge pclk);
+        while (apb_psel !== 1'b1 || apb_penable !== 1'b1);
+        @(posedge pclk);
+        access_ns = $realtime / 1ns;
+        @(posedge clk);
+        @(negedge clk);
+        seen_edge = cycle;
+      end
+    join
+    if (seen_edge != request_edge || core_edge_near(access_ns))
+      fail($sformatf("access phase taken before core edge %0d, predicted %0d", seen_edge, request_edge));
+    if (status != APB_OKAY)
+      fail($sformatf("timed access to STATUS (write %b) ended %s", write, status.name()));
+
+    while (outputs_total == outputs_before && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (outputs_total == outputs_before || output_log.size() == 0) begin
+      fail("block of the STATUS access never left");
+      return;
+    end
+    repeat (4) @(posedge clk);
+
+    trial.write = write;
+    trial.aim = aim;
+    trial.lead = int'(output_log[output_log.size() - 1].cycle - seen_edge);
+    if (write) begin
+      apb_access(1'b0, ADDR_STATUS, '0, value, status);
+      if (status != APB_OKAY)
+        fail($sformatf("read of STATUS after a timed write ended %s", status.name()));
+    end
+    trial.seen = value[STATUS_POS_ERR];
+    if ((value & ~(32'h1 << STATUS_POS_ERR)) != 0)
+      fail($sformatf("STATUS %h around a block outside the picture, only POS_ERR may be set", value));
+    trials.push_back(trial);
+    clear_status(32'h1 << STATUS_POS_ERR);
+  endtask
+
+  // A set of POS_ERR in the cycle of a write that clears it. Reads at a range
+  // of leads find the shortest lead at which a read misses the set, where the
+  // access runs in the set's own cycle. A write at that lead must leave the
+  // bit set, and one a cycle later must clear it.
+  task automatic pos_err_same_cycle(mvr_frame frame, mvr_frame_settings frame_settings);
+    status_trial_t trials[$];
+    bit read_seen[int];
+    int offset = 0;
+    int coincident;
+    bit have_seen = 0;
+    bit have_missed = 0;
+    bit checked_same = 0;
+    bit checked_after = 0;
+
+    output_log.delete();
+    output_log_on = 1;
+    for (int aim = 0; aim < 16; aim++)
+      status_trial(frame, frame_settings, 0, aim, trials);
+
+    // reads miss the set at long leads and see it at short ones
+    foreach (trials[t]) begin
+      if (read_seen.exists(trials[t].lead) && read_seen[trials[t].lead] != trials[t].seen)
+        fail($sformatf("two reads at lead %0d disagree on POS_ERR", trials[t].lead));
+      read_seen[trials[t].lead] = trials[t].seen;
+      offset = trials[t].lead + trials[t].aim;
+    end
+    coincident = 1 << 30;
+    foreach (read_seen[lead])
+      if (read_seen[lead]) begin
+        have_seen = 1;
+      end else begin
+        have_missed = 1;
+        if (lead < coincident)
+          coincident = lead;
+      end
+    foreach (read_seen[lead])
+      if (read_seen[lead] == (lead >= coincident))
+        fail($sformatf("read at lead %0d gave POS_ERR %b, against reads at other leads", lead, read_seen[lead]));
+    if (!have_seen || !have_missed || !read_seen.exists(coincident - 1)) begin
+      fail("the reads of STATUS did not reach the cycle in which POS_ERR is set");
+      output_log_on = 0;
+      return;
+    end
+    begin
+      int shortest;
+      int longest;
+      void'(read_seen.first(shortest));
+      void'(read_seen.last(longest));
+      $display("pos_err: %0d reads at leads %0d to %0d see POS_ERR up to lead %0d and miss it from lead %0d, the cycle of the set",
+               trials.size(), shortest, longest, coincident - 1, coincident);
+    end
+
+    // writes in the cycle of the set and one cycle later
+    for (int target = coincident; target >= coincident - 1; target--)
+      for (int attempt = 0; attempt < 3; attempt++) begin
+        status_trial(frame, frame_settings, 1, offset - target, trials);
+        if (trials[trials.size() - 1].lead == target)
+          break;
+      end
+    output_log_on = 0;
+
+    foreach (trials[t])
+      if (trials[t].write) begin
+        bit seen_by_read = read_seen.exists(trials[t].lead) ? read_seen[trials[t].lead] : trials[t].lead < coincident;
+        string outcome = "cleared";
+        string read_outcome = "did not yet see";
+        if (trials[t].seen)
+          outcome = "left";
+        if (seen_by_read)
+          read_outcome = "already saw";
+        if (trials[t].lead == coincident)
+          checked_same = 1;
+        if (trials[t].lead == coincident - 1)
+          checked_after = 1;
+        $display("pos_err: write at lead %0d %s POS_ERR", trials[t].lead, outcome);
+        if (trials[t].seen == seen_by_read)
+          fail($sformatf("write at lead %0d %s POS_ERR, where a read %s the set", trials[t].lead, outcome, read_outcome));
+      end
+    if (!checked_same)
+      fail("no write of STATUS ran in the cycle in which POS_ERR is set");
+    if (!checked_after)
+      fail("no write of STATUS ran in the cycle after POS_ERR is set");
+  endtask
+
+  // STATUS.POS_ERR: blocks at WIDTH and at HEIGHT, an order fault, the clear
+  // of bit 3 alone, a set in the cycle of its clear, and a core reset
+  task automatic test_pos_err();
+    mvr_frame frames[$];
+    mvr_frame_settings frame_settings;
+    mvr_frame frame;
+    mvr_frame early[$];
+    mvr_frame late[$];
+    bit late_go = 0;
+    int unrefined_before;
+    int refused = 0;
+    logic [31:0] value;
+    apb_status_e status;
+    reset_both(40);
+    pix_gap_percent = 0;
+    pix_burst_percent = 0;
+    ready_mode = 0;
+
+    // one stripe of 16 columns; column 13 is never sent
+    frame_settings = settings(16, 8);
+    frame_settings.vectors = VEC_SMALL;
+    frame = frame_of("pos_err", frame_settings);
+    frames.push_back(frame);
+    early.push_back(packets_of(frame, 0, 11, -1));
+    late.push_back(packets_of(frame, 12, 15, 13));
+
+    firmware(frames);
+    fork
+      begin
+        drive_packets(early);
+        wait (late_go);
+        drive_packets(late);
+      end
+      begin
+        // column 0 opens the picture, and the other blocks use the open picture
+        for (int k = 0; k < 8; k++)
+          queue_descriptor(frame, frame.descs[k]);
+        drain_descriptors();
+        expect_status("column 0", 0, 0);
+
+        queue_descriptor(frame, random_descriptor(content_random, frame_settings, 16, 3));
+        drain_descriptors();
+        expect_status("block (16,3) at WIDTH", 0, 1);
+        clear_status(32'h1 << STATUS_POS_ERR);
+        expect_status("POS_ERR cleared", 0, 0);
+        queue_descriptor(frame, random_descriptor(content_random, frame_settings, 5, 8));
+        drain_descriptors();
+        expect_status("block (5,8) at HEIGHT", 0, 1);
+        clear_status(32'h1 << STATUS_POS_ERR);
+        expect_status("POS_ERR cleared", 0, 0);
+
+        pos_err_same_cycle(frame, frame_settings);
+        expect_status("after the same-cycle accesses", 0, 0);
+
+        // Blocks of columns 9 to 15 need column 13 and pass through once
+        // column 14 arrives. The picture's last block is held back.
+        unrefined_before = outputs_unrefined;
+        late_go = 1;
+        for (int k = 8; k < frame.descs.size() - 1; k++)
+          queue_descriptor(frame, frame.descs[k]);
+        drain_descriptors();
+        if (outputs_unrefined == unrefined_before)
+          fail("no block passed through for the missing column 13");
+        expect_status("order fault", 1, 0);
+
+        // bit 3 is cleared alone, and a clear of the other bits leaves it
+        queue_descriptor(frame, random_descriptor(content_random, frame_settings, 17, 6));
+        drain_descriptors();
+        expect_status("block (17,6) after the order fault", 1, 1);
+        clear_status(32'h1 << STATUS_POS_ERR);
+        expect_status("POS_ERR cleared alone", 1, 0);
+        queue_descriptor(frame, random_descriptor(content_random, frame_settings, 2, 300));
+        drain_descriptors();
+        expect_status("block (2,300)", 1, 1);
+        clear_status(32'h7);
+        expect_status("bits 0 to 2 cleared", 0, 1);
+        clear_status(32'h1 << STATUS_POS_ERR);
+        expect_status("POS_ERR cleared", 0, 0);
+
+        queue_descriptor(frame, random_descriptor(content_random, frame_settings, 16, 7));
+        drain_descriptors();
+        expect_status("block (16,7) before the core reset", 0, 1);
+      end
+    join
+
+    // A core reset clears the bit. The first read starts on the first pclk
+    // edge after rst_n rises and is repeated while the core answers PSLVERR.
+    reset_core(20);
+    @(posedge pclk);
+    do begin
+      apb_access(1'b0, ADDR_STATUS, '0, value, status, 1);
+      if (status == APB_ERROR) begin
+        refused++;
+        if (apb_setup_time - core_rise_time > 4.0 * pclk_period_ns * 1ns) begin
+          fail("read of STATUS ended with PSLVERR more than 4 pclk periods after the core reset");
+          break;
+        end
+      end
+    end while (status == APB_ERROR);
+    $display("pos_err: first read of STATUS after the core reset gave %h, after %0d refused", value, refused);
+    if (status == APB_OKAY && value[STATUS_POS_ERR] !== 1'b0)
+      fail($sformatf("first read of STATUS after the core reset gave POS_ERR %b", value[STATUS_POS_ERR]));
+    if (status == APB_OKAY && value !== 32'h0)
+      fail($sformatf("first read of STATUS after the core reset gave %h", value));
+    check_status();
+  endtask
