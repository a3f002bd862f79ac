diff -ru a/tb/lazurite_tb.sv b/tb/lazurite_tb.sv
--- a/tb/lazurite_tb.sv
+++ b/tb/lazurite_tb.sv
@@ -12,6 +12,7 @@
 
   localparam int STIMULUS_DEPTH   = 16384;
   localparam int EXPECT_DEPTH     = 8192;
+  localparam int ORDER_DEPTH      = 65536;
   localparam int BUS_RING         = 256;
   localparam int READY_RING       = 8192;
   localparam int LATENCY_LIMIT    = 9;
@@ -19,6 +20,9 @@
   localparam int ERROR_LIMIT      = 20;
   localparam int STALL_LIMIT      = 40000;
   localparam int BUS_WAIT_LIMIT   = 4000;
+  localparam int COUNT_LIMIT      = 16'hFFFF;
+
+  localparam string CASES         = "build/eco/src/tests/cases/";
 
   localparam logic [3:0] OP_END          = 4'h0;
   localparam logic [3:0] OP_BEAT         = 4'h1;
@@ -48,7 +52,9 @@
 
   localparam logic [11:0] ADDR_ID        = 12'h000;
   localparam logic [11:0] ADDR_CODE      = 12'h010;
+  localparam logic [11:0] ADDR_SATCNT    = 12'h014;
 
+  localparam logic [31:0] ID_VALUE       = 32'h4C43_0200;
   localparam logic [31:0] IDLE_DATA_MASK = 32'h5A5A_5A5A;
 
   typedef struct packed {
@@ -63,6 +69,10 @@
     logic        drop_select;
     logic        sequential;
     logic        learn;
+    logic        bounded;
+    logic        keep;
+    logic        after_clear;
+    logic        swept;
     logic [15:0] serial;
   } bus_access_t;
 
@@ -141,8 +151,11 @@
   int          lanes          = 0;
 
   logic [79:0] stimulus [STIMULUS_DEPTH];
-  logic [67:0] expected [EXPECT_DEPTH];
+  logic [69:0] expected [EXPECT_DEPTH];
   int          expect_count   = 0;
+  int          beat_expect [STIMULUS_DEPTH];
+  int          expect_order [ORDER_DEPTH];
+  int          expect_total   = 0;
 
   task automatic fail(input string message);
     $display("ERROR at %0.3f ns: %s", $realtime, message);
@@ -203,6 +216,25 @@
     while (near_edge($realtime)) #0.35;
   endtask
 
+  // Cycles after which the edges of both clocks repeat
+  function automatic int clock_frame_cycles();
+    int clk_ps;
+    int common;
+    int rest;
+    int hclk_ps;
+    clk_ps  = int'($rtoi(clk_period * 1000.0 + 0.5));
+    hclk_ps = int'($rtoi(hclk_period * 1000.0 + 0.5));
+    common  = hclk_ps;
+    rest    = clk_ps;
+    while (rest != 0) begin
+      int remainder;
+      remainder = common % rest;
+      common    = rest;
+      rest      = remainder;
+    end
+    return hclk_ps / common;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Reset synchronizer models
   // ---------------------------------------------------------------------------
@@ -281,9 +313,40 @@
   int          epoch_serial       = 0;
   int          epoch_applied      = 0;
 
+  // Saturated samples taken in and sent out, and the SATCNT clear point between them
+  int          beat_saturated       = 0;
+  int          saturated_edge       = 0;
+  int          sat_taken            = 0;
+  int          sat_output           = 0;
+  int          sat_output_ring [8];
+  int          count_base_low       = 0;
+  int          count_base_high      = 0;
+  int          count_last           = 0;
+  int          count_kept           = 0;
+  int          count_reads          = 0;
+
+  // Bus resets swept across a SATCNT clear in a burst
+  int          swept_serial         = 0;
+  int          swept_offset_ps      = 0;
+  int          swept_steps          = 0;
+  int          swept_reads          = 0;
+  int          swept_cleared        = 0;
+  int          swept_uncleared      = 0;
+
+  function automatic int saturated_samples(input logic [69:0] entry);
+    return int'(entry[69]) + int'(entry[68]);
+  endfunction
+
+  // Samples of outputs accepted two cycles ago have been counted before any access
+  // that starts now can be performed
+  function automatic int sat_settled();
+    return sat_output_ring[(cycle + 6) % 8];
+  endfunction
+
   always @(posedge clk) begin
     bf_valid_edge      = bf_valid;
     beat_flags_edge    = beat_flags;
+    saturated_edge     = beat_saturated;
     up_ready_edge      = up_ready;
     compute_ready_edge = compute_ready_clk;
     rst_falls_edge     = rst_falls;
@@ -294,15 +357,18 @@
 
   task automatic check_output();
     logic [67:0] seen;
+    logic [69:0] wanted;
     int          latency;
 
     seen = {up_line_seen, 1'b0, up_last_seen, up_data_seen};
     outputs_seen++;
-    if (expect_index >= expect_count) begin
+    if (expect_index >= expect_total) begin
       fail($sformatf("unexpected output beat %017h", seen));
     end else begin
-      if (seen !== expected[expect_index])
-        fail($sformatf("output %0d is %017h, expected %017h", expect_index, seen, expected[expect_index]));
+      wanted = expected[expect_order[expect_index]];
+      if (seen !== wanted[67:0])
+        fail($sformatf("output %0d is %017h, expected %017h", expect_index, seen, wanted[67:0]));
+      sat_output += saturated_samples(wanted);
       expect_index++;
     end
 
@@ -348,8 +414,10 @@
     if (beat_taken) begin
       beats_taken++;
       beat_wait = 0;
-      if (beat_flags_edge[1])
+      if (beat_flags_edge[1]) begin
         in_flight.push_back(cycle);
+        sat_taken += saturated_edge;
+      end
     end else if (bf_valid_edge && !reset_hit) begin
       beat_wait++;
       if (checking && rate_check && beat_wait > (lanes == 1 ? 1 : 0))
@@ -393,7 +461,12 @@
       line_beats    = 0;
       beat_wait     = 0;
       in_flight.delete();
+      sat_taken       = sat_output;
+      count_base_low  = sat_output;
+      count_base_high = sat_output;
+      count_last      = 0;
     end
+    sat_output_ring[cycle % 8] = sat_output;
 
     // Uplink ready pattern
     if (up_request_serial != up_applied_serial) begin
@@ -457,6 +530,7 @@
   int          data_start         = 0;
   int          data_wait          = 0;
   logic        data_error_first   = 1'b0;
+  int          data_count_low     = 0;
   logic        busy_shown         = 1'b0;
 
   logic        hreadyout_seen     = 1'b1;
@@ -539,7 +613,7 @@
       bus_present(bus_queue[bus_head % BUS_RING]);
       bus_head++;
     end else if (bus_background && !data_busy) begin
-      bus_present(bus_access(ACCESS_READ, ADDR_ID, 32'h4C430100));
+      bus_present(bus_access(ACCESS_READ, ADDR_ID, ID_VALUE));
     end
   endtask
 
@@ -553,6 +627,90 @@
       bus_error_count++;
   endtask
 
+  // ---------------------------------------------------------------------------
+  // SATCNT reads and clears
+  // ---------------------------------------------------------------------------
+
+  // A read lies between the samples surely counted when it started and all samples taken
+  // in when it ended, less the clear point, and never below the read before it
+  task automatic check_count_read(input bus_access_t access);
+    int value;
+    int low;
+    int high;
+
+    value = int'(hrdata_seen[15:0]);
+    low   = data_count_low - count_base_high;
+    high  = sat_taken - count_base_low;
+    if (low < 0)
+      low = 0;
+    if (low > COUNT_LIMIT)
+      low = COUNT_LIMIT;
+    if (high > COUNT_LIMIT)
+      high = COUNT_LIMIT;
+    if (hrdata_seen[31:16] !== 16'h0000 || value < low || value > high)
+      fail($sformatf("SATCNT reads %08h, expected %0d to %0d", hrdata_seen, low, high));
+    else if (value < count_last)
+      fail($sformatf("SATCNT reads %0d after %0d", value, count_last));
+    count_last = value;
+    count_reads++;
+    if (access.keep)
+      count_kept = value;
+  endtask
+
+  // A clear that meets a counted sample keeps it, so a clear at the point of the kept read
+  // leaves the samples from that read's cycle on
+  task automatic check_cleared_read(input bus_access_t access);
+    logic [31:0] wanted;
+    wanted = access.value - 32'(count_kept);
+    $display("INFO SATCNT %0d after the clear in the burst, %0d of %0d samples were counted before it",
+             hrdata_seen, count_kept, access.value);
+    if (hrdata_seen !== wanted && hrdata_seen !== wanted + 32'd1)
+      fail($sformatf("SATCNT reads %0d after the clear in the burst, expected %0d or %0d",
+                     hrdata_seen, wanted, wanted + 32'd1));
+  endtask
+
+  // The count after the burst is the whole burst, or the part from the clear's access cycle on,
+  // which the kept read at the same point of the same burst gives
+  task automatic check_swept_read(input bus_access_t access);
+    int    total;
+    int    cleared;
+    logic  lost;
+    string ending;
+    string outcome;
+
+    total   = int'(access.value);
+    cleared = total - count_kept;
+    lost    = result_lost[swept_serial[7:0]];
+    ending  = "ended OKAY";
+    if (lost)
+      ending = "lost";
+    swept_reads++;
+    if (hrdata_seen === 32'(total)) begin
+      outcome = "not cleared";
+      swept_uncleared++;
+      if (!lost)
+        fail("SATCNT write ended OKAY before the bus reset but did not clear");
+    end else if (hrdata_seen === 32'(cleared) || hrdata_seen === 32'(cleared + 1)) begin
+      outcome = "cleared";
+      swept_cleared++;
+    end else begin
+      outcome = "wrong";
+      fail($sformatf("SATCNT reads %0d after a bus reset met its clear, expected %0d, or %0d or %0d",
+                     hrdata_seen, total, cleared, cleared + 1));
+    end
+    $display("INFO hresetn %0.3f ns after a SATCNT write was queued: write %s, SATCNT %0d of %0d, %s",
+             real'(swept_offset_ps) / 1000.0, ending, hrdata_seen, total, outcome);
+  endtask
+
+  task automatic count_write_done(input bus_access_t access, input logic lost);
+    if (access.kind != ACCESS_WRITE || access.address != ADDR_SATCNT)
+      return;
+    if (!lost)
+      count_base_low = data_count_low;
+    count_base_high = sat_taken;
+    count_last      = 0;
+  endtask
+
   task automatic bus_complete();
     logic        error;
     logic        must_error;
@@ -594,8 +752,14 @@
         wanted[7:0] = 8'(lanes);
       if (data_access.learn) begin
         lanes = int'(hrdata_seen[7:0]);
-        if (hrdata_seen[31:8] !== 24'h4C4301 || !(lanes inside {1, 2}))
+        if (hrdata_seen[31:8] !== ID_VALUE[31:8] || !(lanes inside {1, 2}))
           fail($sformatf("ID reads %08h", hrdata_seen));
+      end else if (data_access.bounded) begin
+        check_count_read(data_access);
+      end else if (data_access.after_clear) begin
+        check_cleared_read(data_access);
+      end else if (data_access.swept) begin
+        check_swept_read(data_access);
       end else if (hrdata_seen !== wanted && !(data_access.either && hrdata_seen === data_access.alternative)) begin
         if (data_access.either)
           fail($sformatf("read 0x%03h gave %08h, expected %08h or %08h", data_access.address,
@@ -604,6 +768,8 @@
           fail($sformatf("read 0x%03h gave %08h, expected %08h", data_access.address, hrdata_seen, wanted));
       end
     end
+    if (!error)
+      count_write_done(data_access, 1'b0);
     bus_finish(data_access, error, 1'b0);
   endtask
 
@@ -626,10 +792,14 @@
 
     if (bus_reset_hit) begin
       // The master is reset with the slave, so accesses in flight are lost
-      if (data_busy)
+      if (data_busy) begin
+        count_write_done(data_access, 1'b1);
         bus_finish(data_access, 1'b1, 1'b1);
-      if (address_busy)
+      end
+      if (address_busy) begin
+        count_write_done(address_access, 1'b1);
         bus_finish(address_access, 1'b1, 1'b1);
+      end
       if (busy_shown)
         bus_finish(address_access, 1'b0, 1'b1);
       if (retry_valid)
@@ -672,6 +842,7 @@
         data_start       = hclk_edges;
         data_wait        = 0;
         data_error_first = 1'b0;
+        data_count_low   = sat_settled();
         address_busy     = 1'b0;
       end
       if (checking && !data_busy && !ahb_hreadyout)
@@ -737,6 +908,9 @@
   logic        reset_busy     = 1'b0;
   int          burst_start    = 0;
   int          windows        = 0;
+  int          clock_frame    = 1;
+  int          script_expect  = 0;
+  int          script_epoch   = 0;
 
   task automatic wait_clk();
     @(clock_event);
@@ -805,6 +979,12 @@
       end
     end
 
+    beat_saturated = 0;
+    if (argument[11] && script_expect < expect_total) begin
+      beat_saturated = saturated_samples(expected[expect_order[script_expect]]);
+      script_expect++;
+    end
+
     bf_valid   = 1'b1;
     bf_data    = data;
     bf_pulse   = argument[3:2];
@@ -866,6 +1046,21 @@
   // Reset sweep across one register access
   // ---------------------------------------------------------------------------
 
+  // The access is presented just after an hclk edge, and the reset follows at the offset
+  task automatic access_under_reset(input logic [1:0] which, input bus_access_t access, input int offset_ps,
+                                    input int length, output int serial);
+    @(bus_tick_done);
+    serial = bus_serial;
+    bus_push(access);
+    #(real'(offset_ps) / 1000.0);
+    reset_busy = 1'b1;
+    if (which[1]) begin
+      hreset_block_from = bus_tail;
+      hreset_requests++;
+    end
+    apply_reset(which, length, 1'b0, 1'b0, 0, 0, expect_index);
+  endtask
+
   task automatic reset_sweep(input logic [1:0] which, input logic write_access, input int steps,
                              input int start_ps, input int step_ps);
     bus_access_t access;
@@ -885,19 +1080,11 @@
       repeat (20) wait_clk();
 
       // Access under test, reset at a growing offset
-      @(bus_tick_done);
-      serial = bus_serial;
       if (write_access)
-        bus_push(bus_access(ACCESS_WRITE, ADDR_CODE, 32'(new_code)));
+        access = bus_access(ACCESS_WRITE, ADDR_CODE, 32'(new_code));
       else
-        bus_push(bus_access(ACCESS_READ, ADDR_CODE, 32'(old_code)));
-      #(real'(start_ps + step * step_ps) / 1000.0);
-      reset_busy = 1'b1;
-      if (which[1]) begin
-        hreset_block_from = bus_tail;
-        hreset_requests++;
-      end
-      apply_reset(which, 100, 1'b0, 1'b0, 0, 0, expect_index);
+        access = bus_access(ACCESS_READ, ADDR_CODE, 32'(old_code));
+      access_under_reset(which, access, start_ps + step * step_ps, 100, serial);
       bus_sync();
       repeat (30) wait_clk();
 
@@ -914,11 +1101,93 @@
         end
       end
       bus_push(access);
-      bus_push(bus_access(ACCESS_READ, ADDR_ID, 32'h4C430100));
+      bus_push(bus_access(ACCESS_READ, ADDR_ID, ID_VALUE));
       bus_sync();
     end
   endtask
 
+  // One step of a bus reset swept across a SATCNT clear, beside the beats of a burst. Without a
+  // reset, a kept read at the same point gives the count in the clear's access cycle.
+  task automatic burst_sweep_step(input logic bus_reset, input logic write_access, input int step,
+                                  input int length, input int start_ps, input int step_ps);
+    bus_access_t access;
+    int          serial;
+
+    if (write_access) begin
+      access          = bus_access(ACCESS_WRITE, ADDR_SATCNT, 32'd0);
+      swept_offset_ps = start_ps + step * step_ps;
+      swept_steps++;
+    end else begin
+      access         = bus_access(ACCESS_READ, ADDR_SATCNT, 32'd0);
+      access.bounded = 1'b1;
+      access.keep    = 1'b1;
+    end
+    access_under_reset({bus_reset, 1'b0}, access, start_ps + step * step_ps, length, serial);
+    if (write_access)
+      swept_serial = serial;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Replays and output order
+  // ---------------------------------------------------------------------------
+
+  // The operation after pc, back to the start of a replayed range while passes are left
+  function automatic int step_operation(input int pc, input int first, input int last, inout int left,
+                                        input int resume);
+    int next;
+    next = pc + 1;
+    if (left > 0 && next == last) begin
+      left--;
+      next = left > 0 ? first : resume;
+    end
+    return next;
+  endfunction
+
+  // Each output beat of the run, in order, as an entry of the expected file
+  task automatic order_outputs();
+    logic [79:0] word;
+    int          count;
+    int          pc;
+    int          next;
+    int          first;
+    int          last;
+    int          left;
+    int          resume;
+
+    count = 0;
+    for (pc = 0; pc < STIMULUS_DEPTH && stimulus[pc][79:76] != OP_END; pc++) begin
+      beat_expect[pc] = count;
+      if (stimulus[pc][79:76] == OP_BEAT && stimulus[pc][75])
+        count++;
+    end
+    if (count != expect_count)
+      fail($sformatf("%0d output beats in the stimulus, %0d in the expected file", count, expect_count));
+
+    pc     = 0;
+    first  = 0;
+    last   = 0;
+    left   = 0;
+    resume = 0;
+    while (pc < STIMULUS_DEPTH && stimulus[pc][79:76] != OP_END) begin
+      word = stimulus[pc];
+      next = step_operation(pc, first, last, left, resume);
+      if (word[79:76] == OP_BEAT && word[75]) begin
+        if (expect_total < ORDER_DEPTH)
+          expect_order[expect_total] = beat_expect[pc];
+        expect_total++;
+      end else if (word[79:76] == OP_MARK && word[64]) begin
+        first  = int'(word[15:0]);
+        last   = first + int'(word[31:16]);
+        left   = int'(word[47:32]);
+        resume = next;
+        next   = first;
+      end
+      pc = next;
+    end
+    if (expect_total > ORDER_DEPTH)
+      fail($sformatf("%0d output beats, the bench holds %0d", expect_total, ORDER_DEPTH));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Script
   // ---------------------------------------------------------------------------
@@ -942,12 +1211,23 @@
     logic [63:0] data;
     bus_access_t access;
     int          idle_cycles;
-
-    for (int pc = 0; pc < STIMULUS_DEPTH; pc++) begin
+    int          pc;
+    int          replay_first;
+    int          replay_last;
+    int          replay_left;
+    int          replay_resume;
+
+    pc            = 0;
+    replay_first  = 0;
+    replay_last   = 0;
+    replay_left   = 0;
+    replay_resume = 0;
+    while (pc < STIMULUS_DEPTH) begin
       word     = stimulus[pc];
       op       = word[79:76];
       argument = word[75:64];
       data     = word[63:0];
+      pc       = step_operation(pc, replay_first, replay_last, replay_left, replay_resume);
       if (abandon && op != OP_EPOCH)
         continue;
 
@@ -969,6 +1249,10 @@
           access.pipelined    = argument[4];
           access.drop_select  = argument[5];
           access.sequential   = argument[6];
+          access.bounded      = argument[7];
+          access.keep         = argument[8];
+          access.after_clear  = argument[9];
+          access.swept        = argument[10];
           bus_push(access);
         end
 
@@ -981,6 +1265,8 @@
         end
 
         OP_WAIT: begin
+          if (argument[0])
+            while (cycle % clock_frame != 0) wait_clk();
           repeat (int'(data[31:0])) wait_clk();
         end
 
@@ -1006,16 +1292,38 @@
           wait (!reset_busy);
           abandon  = 1'b0;
           bf_valid = 1'b0;
+          if (script_epoch != epoch_serial) begin
+            script_epoch  = epoch_serial;
+            script_expect = epoch_index;
+          end
         end
 
         OP_SWEEP: begin
-          reset_sweep(argument[1:0], argument[2], int'(data[63:48]), int'(data[47:24]), int'(data[23:0]));
+          if (argument[3]) begin
+            if (argument[0])
+              fail("a sweep step in a burst takes hresetn alone");
+            reset_busy = 1'b1;
+            fork
+              burst_sweep_step(argument[1], argument[2], int'(data[63:48]), int'(data[47:32]),
+                               int'(data[31:16]), int'(data[15:0]));
+            join_none
+          end else begin
+            reset_sweep(argument[1:0], argument[2], int'(data[63:48]), int'(data[47:24]), int'(data[23:0]));
+          end
         end
 
         OP_MARK: begin
-          burst_start = cycle;
-          if (test_name == "half" || test_name == "idle")
-            mark_window(1'b0);
+          if (argument[0]) begin
+            replay_first  = int'(data[15:0]);
+            replay_last   = replay_first + int'(data[31:16]);
+            replay_left   = int'(data[47:32]);
+            replay_resume = pc;
+            pc            = replay_first;
+          end else begin
+            burst_start = cycle;
+            if (test_name == "half" || test_name == "idle")
+              mark_window(1'b0);
+          end
         end
 
         OP_SEQUENCE_END: begin
@@ -1058,6 +1366,10 @@
 
   initial begin
     static real watchdog_ns = 1.0e6;
+    string name;
+    // The satcnt run passes 0xFFFF and lasts about 3.8 ms
+    if ($value$plusargs("test=%s", name) && name == "satcnt")
+      watchdog_ns = 8.0e6;
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     #(watchdog_ns);
     fail("watchdog expired");
@@ -1075,17 +1387,18 @@
     for (int index = 0; index < STIMULUS_DEPTH; index++)
       stimulus[index] = '0;
     for (int index = 0; index < EXPECT_DEPTH; index++)
-      expected[index] = {68{1'b1}};
+      expected[index] = {70{1'b1}};
     for (int index = 0; index < READY_RING; index++) begin
       early_ring[index] = 1'b0;
       late_ring[index]  = 1'b0;
     end
-    $readmemh({"tests/cases/", vector_name, ".stim.hex"}, stimulus);
-    $readmemh({"tests/cases/", vector_name, ".expect.hex"}, expected);
+    $readmemh({CASES, vector_name, ".stim.hex"}, stimulus);
+    $readmemh({CASES, vector_name, ".expect.hex"}, expected);
     while (expect_count < EXPECT_DEPTH && !expected[expect_count][65])
       expect_count++;
     if (stimulus[0] == '0)
       fail({"no vectors for test ", test_name});
+    order_outputs();
 
     // Both resets, asserted once the reset synchronizers have been clocked so that every
     // asynchronous reset sees a falling edge even from a start of zeros
@@ -1098,7 +1411,8 @@
     rst_n = 1'b1;
     wait (hresetn);
     repeat (12) wait_clk();
-    checking = 1'b1;
+    checking    = 1'b1;
+    clock_frame = clock_frame_cycles();
 
     // Lane count from the ID register
     access       = bus_access(ACCESS_READ, ADDR_ID, 32'h0);
@@ -1117,13 +1431,23 @@
     // End of run
     bus_sync();
     drain(50);
-    if (expect_index != expect_count)
-      fail($sformatf("%0d of %0d output beats seen", expect_index, expect_count));
+    if (expect_index != expect_total)
+      fail($sformatf("%0d of %0d output beats seen", expect_index, expect_total));
     if (in_flight.size() != 0)
       fail($sformatf("%0d pulse-3 beats without output", in_flight.size()));
     $display("INFO %0d beats accepted, %0d output beats, %0d cycles", beats_taken, outputs_seen, cycle);
     $display("INFO %0d bus accesses, %0d with ERROR, %0d lost to a bus reset, %0d compute resets",
              bus_done, bus_error_count, bus_lost_count, rst_falls - 1);
+    if (count_reads > 0)
+      $display("INFO %0d SATCNT reads while counting, the last %0d", count_reads, count_last);
+    if (swept_steps > 0) begin
+      $display("INFO bus reset across a SATCNT clear in %0d steps, cleared in %0d, not cleared in %0d",
+               swept_steps, swept_cleared, swept_uncleared);
+      if (swept_reads != swept_steps)
+        fail($sformatf("%0d of %0d SATCNT clears under a bus reset read back", swept_reads, swept_steps));
+      else if (swept_cleared == 0 || swept_uncleared == 0)
+        fail("a bus reset across a SATCNT clear showed only one outcome");
+    end
 
     if (test_name == "workload") begin
       if (lines_timed == 0)
