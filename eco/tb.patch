--- a/tb/bfn_tb.sv
+++ b/tb/bfn_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] ADDR_MAP = 12'h044;
   localparam logic [11:0] ADDR_LEVEL = 12'h080;
   localparam logic [11:0] ADDR_WEIGHT = 12'h400;
-  localparam logic [31:0] ID_VALUE = 32'h4246_4E12;
+  localparam logic [31:0] ID_VALUE = 32'h4246_4E13;
 
   // case data sizes
   localparam int MAX_FRAMES = 16;
@@ -24,7 +24,7 @@
   localparam int MAX_CONFIGS = 16;
   localparam int MAX_JOBS = 80;
   localparam int CONFIG_WORDS = 18;
-  localparam int MAX_SCOREBOARD = 48;
+  localparam int MAX_SCOREBOARD = 192;
 
   // expected outcome of an access
   localparam int EXPECT_OK = 0;
@@ -53,6 +53,7 @@
   localparam int READY_NEVER = 1;
   localparam int READY_ONE_IN_16 = 2;
   localparam int READY_RANDOM = 3;
+  localparam int READY_CREDIT = 4;
 
   // scoreboard modes
   localparam int SB_STRICT = 0;
@@ -214,6 +215,13 @@
   int ready_mode [0:7];
   int ready_phase [0:7];
   int ready_percent = 100;
+  int credit_slot [0:7];
+  int credit_cap [0:7];
+  int credits [0:7];
+  int credits_idle [0:7];
+  int burst_size [0:7];
+  bit bursting [0:7];
+  logic [31:0] sink_random = 32'h1;
 
   // scoreboard
   int sb_count = 0;
@@ -229,6 +237,10 @@
   int port_frame [0:7];
   int port_sub [0:7];
   longint worst_latency = 0;
+  // a window of cycles in which one port is never ready, whatever its mode (run_sink_stop)
+  int stop_port = 0;
+  longint stop_from = -1;
+  longint stop_to = -1;
   longint last_checked_load = -1;
   int transfers_seen = 0;
 
@@ -574,8 +586,13 @@
       config_valid = 1'b0;
       for (int i = 0; i < 512; i++)
         macro_known[i] = 1'b0;
-      if (rx_state == RX_FRAME)
-        rx_state = RX_WAITING;
+
+      // a frame cut short by the test is refused, and its remaining beats are ignored
+      if (rx_state == RX_FRAME) begin
+        model_refused++;
+        sticky[3] = 1'b1;
+        rx_state = RX_REFUSING;
+      end
     end
     else if (word == ADDR_SCALING)
       shadow_scaling = data;
@@ -702,6 +719,9 @@
     end
     if (command.kind == STREAM_EARLY_TLAST || command.kind == STREAM_PARTIAL)
       length = command.cut;
+    // a stepped frame with a cut ends early, with elem_tlast on beat cut - 1
+    if (command.kind == STREAM_STEPPED && command.cut > 0)
+      length = command.cut;
     if (command.kind == STREAM_TUSER_TLAST)
       length = 1;
     // the rest of a frame from beat cut on, its start sent otherwise
@@ -793,16 +813,42 @@
 
   // ready drivers
 
+  // A credit sink earns one credit every 16 cycles in its own slot and holds at most credit_cap of them. It
+  // waits until it holds burst_size credits, a new random number up to its cap for each burst, and is then ready
+  // until it has spent them. A credit earned at the cap is lost, which happens only in a burst while the port
+  // has nothing to take.
   always @(posedge clk) begin
     logic [7:0] ready;
+    sink_random = sink_random ^ (sink_random << 13);
+    sink_random = sink_random ^ (sink_random >> 17);
+    sink_random = sink_random ^ (sink_random << 5);
     for (int p = 0; p < 8; p++) begin
       case (ready_mode[p])
         READY_ALWAYS: ready[p] = 1'b1;
         READY_NEVER: ready[p] = 1'b0;
         READY_ONE_IN_16: ready[p] = ((cycle + 1 + ready_phase[p]) % 16) == 0;
+        READY_CREDIT: begin
+          if (beam_tvalid[p] === 1'b1 && beam_tready[p] === 1'b1 && credits[p] > 0)
+            credits[p]--;
+          if (int'((cycle + 1) % 16) == credit_slot[p]) begin
+            if (credits[p] < credit_cap[p])
+              credits[p]++;
+            else
+              credits_idle[p]++;
+          end
+          if (!bursting[p] && credits[p] >= burst_size[p])
+            bursting[p] = 1'b1;
+          else if (bursting[p] && credits[p] == 0) begin
+            bursting[p] = 1'b0;
+            burst_size[p] = 1 + int'(sink_random[4 * p +: 4]) % credit_cap[p];
+          end
+          ready[p] = bursting[p];
+        end
         default: ready[p] = ($urandom % 100) < ready_percent;
       endcase
     end
+    if (cycle + 1 >= stop_from && cycle + 1 < stop_to)
+      ready[stop_port] = 1'b0;
     next_beam_tready <= ready;
   end
 
@@ -813,6 +859,23 @@
     end
   endtask
 
+  // one transfer in 16 cycles on each port, port p ready in the cycles whose count mod 16 is its slot
+  function automatic int sink_slot(input int mix, input int port);
+    case (mix)
+      0: return 2 * port;
+      1: return port < 4 ? 0 : 15;
+      2: return 14 - 2 * port;
+      default: return (6 * port + 3) % 16;
+    endcase
+  endfunction
+
+  task automatic set_sink_slots(input int mix);
+    for (int p = 0; p < 8; p++) begin
+      ready_mode[p] = READY_ONE_IN_16;
+      ready_phase[p] = (16 - sink_slot(mix, p)) % 16;
+    end
+  endtask
+
   // port monitors
 
   function automatic logic [31:0] expected_word(input int frame, input int subchannel, input int port);
@@ -827,18 +890,32 @@
       sb_done_cycle[frame] = when;
   endfunction
 
-  // transfers are produced one at a time, port 0 to 7 for each sub-channel
+  // Transfers are produced one at a time, and every transfer of a sub-channel before the first of the next.
+  // The order of the ports within a sub-channel is free.
   function automatic void check_production_order(input int frame);
-    for (int i = 0; i < 512; i++) begin
-      if (!sb_delivered[frame * 512 + i])
-        continue;
-      if (sb_load[frame * 512 + i] <= last_checked_load) begin
-        errors++;
-        $display("BENCH FAIL [%0t] %s: frame %0d sub-channel %0d port %0d loaded at cycle %0d, not after the transfer before it (cycle %0d)",
-                 $time, test_name, frame, i / 8, i % 8, sb_load[frame * 512 + i], last_checked_load);
-        return;
+    for (int k = 0; k < 64; k++) begin
+      longint latest = last_checked_load;
+      for (int p = 0; p < 8; p++) begin
+        int i = frame * 512 + k * 8 + p;
+        if (!sb_delivered[i])
+          continue;
+        if (sb_load[i] <= last_checked_load) begin
+          errors++;
+          $display("BENCH FAIL [%0t] %s: frame %0d sub-channel %0d port %0d loaded at cycle %0d, not after the sub-channel before it (cycle %0d)",
+                   $time, test_name, frame, k, p, sb_load[i], last_checked_load);
+          return;
+        end
+        for (int q = 0; q < p; q++)
+          if (sb_delivered[i - p + q] && sb_load[i - p + q] == sb_load[i]) begin
+            errors++;
+            $display("BENCH FAIL [%0t] %s: frame %0d sub-channel %0d loaded ports %0d and %0d in the same cycle %0d",
+                     $time, test_name, frame, k, q, p, sb_load[i]);
+            return;
+          end
+        if (sb_load[i] > latest)
+          latest = sb_load[i];
       end
-      last_checked_load = sb_load[frame * 512 + i];
+      last_checked_load = latest;
     end
   endfunction
 
@@ -1088,7 +1165,8 @@
     end
   endtask
 
-  // frames whose drain may drop sub-channels: a dropped sub-channel reaches ports 0 to j-1 and no other
+  // Frames whose drain may drop sub-channels. A dropped sub-channel reaches the ports read before the drop,
+  // whichever they are; the order of its transfers is judged when the frame completes.
   task automatic close_drop_frames(output int dropped);
     dropped = 0;
     for (int f = 0; f < sb_count; f++) begin
@@ -1096,14 +1174,9 @@
         continue;
       for (int k = 0; k < 64; k++) begin
         int reached = 0;
-        bit prefix = 1'b1;
-        while (reached < 8 && sb_delivered[f * 512 + k * 8 + reached])
-          reached++;
-        for (int p = reached; p < 8; p++)
+        for (int p = 0; p < 8; p++)
           if (sb_delivered[f * 512 + k * 8 + p])
-            prefix = 1'b0;
-        if (!prefix)
-          fail($sformatf("frame %0d sub-channel %0d reached a port after a port that it skipped", f, k));
+            reached++;
         if (reached < 8)
           dropped++;
       end
@@ -1115,12 +1188,14 @@
     end
   endtask
 
-  // frames lost to a reset or a memory test: what was delivered is a prefix of the production order,
-  // less at most the last transfer of each port when a reset clears the port registers
+  // Frames lost to a reset or a memory test. Each port delivered a prefix of its own sub-channels, which the
+  // port monitor checks. Every read of a sub-channel comes before the first of the next, so no port is more
+  // than one sub-channel behind another, or two when a reset clears the port registers.
   task automatic abandon_frames(input bit registers_lost);
     for (int f = 0; f < sb_count; f++) begin
       int reached [0:7];
       int produced = 0;
+      int most = 0;
       bit complete = 1'b1;
       if (sb_mode[f] == SB_CLOSED)
         continue;
@@ -1128,19 +1203,17 @@
         reached[p] = port_frame[p] > f ? 64 : (port_frame[p] == f ? port_sub[p] : 0);
         if (reached[p] != 64)
           complete = 1'b0;
+        if (reached[p] > most)
+          most = reached[p];
+        produced += reached[p];
       end
       sb_mode[f] = SB_CLOSED;
       if (complete)
         continue;
       for (int p = 0; p < 8; p++)
-        if (reached[p] > 0 && (reached[p] - 1) * 8 + p + 1 > produced)
-          produced = (reached[p] - 1) * 8 + p + 1;
-      for (int p = 0; p < 8; p++) begin
-        int should = produced > p ? (produced - p + 7) / 8 : 0;
-        if (reached[p] != should && !(registers_lost && reached[p] == should - 1))
-          fail($sformatf("abandoned frame %0d: port %0d delivered %0d sub-channels, not a prefix of the drain order (%0d transfers)",
-                         f, p, reached[p], produced));
-      end
+        if (reached[p] < most - (registers_lost ? 2 : 1))
+          fail($sformatf("abandoned frame %0d: port %0d delivered %0d sub-channels, another port %0d", f, p, reached[p],
+                         most));
       $display("frame %0d abandoned after %0d of its 512 transfers", f, produced);
     end
     for (int p = 0; p < 8; p++) begin
@@ -2717,6 +2790,462 @@
     check_registers();
   endtask
 
+  // Back-to-back frames to the sinks as they are set. A dropped sub-channel is counted and not failed here,
+  // so that a run can report its drops; worst is the latency of the worst frame, measured as in the workload.
+  // The latency of the last frame may exceed that of the first by at most slack cycles.
+  task automatic sink_frames(input int count, input int first_frame, input int slack, output longint worst,
+                             output int dropped);
+    int first = sb_count;
+    sb_mode_next = SB_DROPS;
+    worst_latency = 0;
+    for (int f = 0; f < count; f++)
+      send(STREAM_GOOD, (first_frame + f) % 8);
+    wait_stream_idle();
+    wait_drained(8000);
+    close_drop_frames(dropped);
+    model_drops += dropped;
+    if (dropped > 0)
+      sticky[4:3] = 2'b11;
+    worst = worst_latency;
+    for (int f = first; f < sb_count; f++)
+      $display("frame %0d: last transfer %0d cycles after its last sample", f, sb_done_cycle[f] - sb_last_sample[f]);
+    if (sb_count - first != count)
+      fail($sformatf("only %0d of %0d frames accepted", sb_count - first, count));
+    else if (sb_done_cycle[sb_count - 1] - sb_last_sample[sb_count - 1] > sb_done_cycle[first] - sb_last_sample[first] + slack)
+      fail($sformatf("the drain falls behind: latency grew from %0d to %0d cycles over %0d frames",
+                     sb_done_cycle[first] - sb_last_sample[first], sb_done_cycle[sb_count - 1] - sb_last_sample[sb_count - 1],
+                     count));
+  endtask
+
+  // drain drops counted by the design, which must agree with the transfers that went missing
+  task automatic read_drop_count(output int count);
+    logic [31:0] value;
+    bit error;
+    raw_read(ADDR_DRAIN_DROP_COUNT, value, error);
+    if (error)
+      fail("DRAIN_DROP_COUNT read ended with PSLVERR");
+    count = int'(value[15:0]);
+    check_registers();
+  endtask
+
+  task automatic run_staggered();
+    longint worst;
+    longint mix_worst;
+    int dropped;
+    int missing = 0;
+    deadline_ns = $realtime + 1.0e6;
+    start_up(0, 1);
+
+    // Port p at slot 2p, ports 0 to 3 at slot 0 and 4 to 7 at slot 15, port p at slot 14 - 2p, and port p at
+    // slot 6p + 3. Ten frames each, so that a drain that falls behind reaches the drop point.
+    worst = 0;
+    for (int mix = 0; mix < 4; mix++) begin
+      set_sink_slots(mix);
+      sink_frames(10, 3 * mix, 16, mix_worst, dropped);
+      $display("sink slots %0d %0d %0d %0d %0d %0d %0d %0d: worst latency %0d cycles, %0d sub-channels dropped",
+               sink_slot(mix, 0), sink_slot(mix, 1), sink_slot(mix, 2), sink_slot(mix, 3), sink_slot(mix, 4),
+               sink_slot(mix, 5), sink_slot(mix, 6), sink_slot(mix, 7), mix_worst, dropped);
+      if (mix_worst > worst)
+        worst = mix_worst;
+      missing += dropped;
+    end
+    read_drop_count(dropped);
+    $display("FIGURE staggered_sink_latency_cycles %0d", worst);
+    $display("FIGURE staggered_sink_drops %0d", dropped);
+    if (worst > 2100)
+      fail($sformatf("staggered sinks: a frame took %0d cycles from its last sample to its last transfer (limit 2,100)",
+                     worst));
+    if (dropped != 0 || missing != 0)
+      fail($sformatf("staggered sinks: DRAIN_DROP_COUNT %0d, %0d sub-channels missing at the ports", dropped, missing));
+  endtask
+
+  // Each sink earns a credit every 16 cycles in a random slot and takes its transfers in bursts of a random
+  // number of credits up to its cap of one to four. Its rate is exactly the frame rate over the run, but it may
+  // wait for up to three credits before it takes a frame's last transfer, so the rate does not hold within
+  // each frame, and the latency is reported and not judged against 2,100. For the same reason a frame's
+  // latency may exceed that of the first frame by up to three credits, 48 cycles, besides the 16 of a drain
+  // that keeps up.
+  task automatic run_random_sinks();
+    longint worst;
+    int dropped;
+    int missing;
+    int idle = 0;
+    deadline_ns = $realtime + 1.0e6;
+    start_up(0, 1);
+    sink_random = $urandom | 32'h1;
+    for (int p = 0; p < 8; p++) begin
+      credit_slot[p] = int'($urandom % 16);
+      credit_cap[p] = 1 + int'($urandom % 4);
+      credits[p] = 0;
+      credits_idle[p] = 0;
+      burst_size[p] = 1 + int'($urandom % 4) % credit_cap[p];
+      bursting[p] = 1'b0;
+      $display("port %0d: credit slot %0d, at most %0d credits", p, credit_slot[p], credit_cap[p]);
+    end
+    for (int p = 0; p < 8; p++)
+      ready_mode[p] = READY_CREDIT;
+    sink_frames(12, 0, 64, worst, missing);
+    for (int p = 0; p < 8; p++)
+      idle += credits_idle[p];
+    $display("%0d credits lost at the cap over %0d cycles", idle, cycle);
+    read_drop_count(dropped);
+    $display("FIGURE random_sink_latency_cycles %0d", worst);
+    $display("FIGURE random_sink_drops %0d", dropped);
+    if (dropped != 0 || missing != 0)
+      fail($sformatf("random sinks: DRAIN_DROP_COUNT %0d, %0d sub-channels missing at the ports", dropped, missing));
+  endtask
+
+  // Sinks in random phases, as independent demodulators are: each port takes one transfer in 16 cycles and is
+  // ready only in its slot, drawn at random for each of six mixes, with eight back-to-back frames a mix. Unlike
+  // the credit sinks of run_random_sinks, a sink that finds no transfer in its slot loses the slot, so the drain
+  // must keep one sub-channel in 16 cycles in any mix of phases: no frame may take more than 2,100 cycles from
+  // its last sample to its last transfer, the latency may not creep from frame to frame, and nothing may be
+  // dropped.
+  task automatic run_random_phases();
+    longint worst = 0;
+    longint mix_worst;
+    int slot [0:7];
+    int dropped;
+    int missing = 0;
+    deadline_ns = $realtime + 1.0e6;
+    start_up(0, 1);
+    for (int mix = 0; mix < 6; mix++) begin
+      for (int p = 0; p < 8; p++) begin
+        slot[p] = int'($urandom % 16);
+        ready_mode[p] = READY_ONE_IN_16;
+        ready_phase[p] = (16 - slot[p]) % 16;
+      end
+      sink_frames(8, mix, 16, mix_worst, dropped);
+      $display("random phases, sink slots %0d %0d %0d %0d %0d %0d %0d %0d: worst latency %0d cycles, %0d sub-channels dropped",
+               slot[0], slot[1], slot[2], slot[3], slot[4], slot[5], slot[6], slot[7], mix_worst, dropped);
+      if (mix_worst > worst)
+        worst = mix_worst;
+      missing += dropped;
+    end
+    read_drop_count(dropped);
+    $display("random phases: worst latency %0d cycles, DRAIN_DROP_COUNT %0d", worst, dropped);
+    if (worst > 2100)
+      fail($sformatf("random phases: a frame took %0d cycles from its last sample to its last transfer (limit 2,100)",
+                     worst));
+    if (dropped != 0 || missing != 0)
+      fail($sformatf("random phases: DRAIN_DROP_COUNT %0d, %0d sub-channels missing at the ports", dropped, missing));
+  endtask
+
+  // A sink that stops and resumes (design review, H1). Sinks take one transfer in 16 cycles and frames come back
+  // to back. Port 3 is held not ready for 16 cycles in frame 2, which misses exactly one of its slots, and for 640
+  // cycles in frame 5, which misses 40 more. Each missed slot delays port 3's later transfers by 16 cycles until the
+  // element stream pauses, and the other ports' by no more. Port 3's last transfer of a frame came at most 15
+  // cycles before the frame's last, so after k missed slots a frame's latency has grown by 16k - 15 to 16k cycles,
+  // and by exactly 16k with the sinks in phase. Frames 2 to 4 (k = 1) and 5 to 8 (k = 41) are judged against
+  // frame 1, and each against the first of its group, since no slot is missed between them. The delay stays
+  // within the slack before a drop, so nothing may be dropped. Run once with the sinks in phase and once with
+  // port p at slot 14 - 2p, where the drain of 2.0 falls behind.
+  task automatic sink_stop_frames(input bit staggered, output int missing);
+    int first;
+    int slots;
+    longint base;
+    longint group_first;
+    longint latency;
+    longint most;
+    longint least;
+    string sinks;
+    if (staggered) begin
+      set_sink_slots(2);
+      sinks = "port p at slot 14 - 2p";
+    end else begin
+      set_ready(READY_ONE_IN_16);
+      sinks = "sinks in phase";
+    end
+    stop_port = 3;
+    first = sb_count;
+    sb_mode_next = SB_DROPS;
+    for (int f = 0; f < 9; f++)
+      send(STREAM_GOOD, f % 8);
+    while (port_frame[3] < first + 2 || (port_frame[3] == first + 2 && port_sub[3] < 20))
+      @(posedge clk);
+    stop_from = cycle + 1;
+    stop_to = stop_from + 16;
+    while (port_frame[3] < first + 5 || (port_frame[3] == first + 5 && port_sub[3] < 30))
+      @(posedge clk);
+    stop_from = cycle + 1;
+    stop_to = stop_from + 640;
+    wait_stream_idle();
+    wait_drained(8000);
+    stop_from = -1;
+    stop_to = -1;
+    close_drop_frames(missing);
+    model_drops += missing;
+    if (missing > 0)
+      sticky[4:3] = 2'b11;
+    if (sb_count - first != 9) begin
+      fail($sformatf("sink stop: only %0d of 9 frames accepted", sb_count - first));
+      return;
+    end
+    base = sb_done_cycle[first + 1] - sb_last_sample[first + 1];
+    group_first = base;
+    for (int f = first; f < sb_count; f++) begin
+      latency = sb_done_cycle[f] - sb_last_sample[f];
+      slots = f - first >= 5 ? 41 : (f - first >= 2 ? 1 : 0);
+      most = base + 16 * slots;
+      least = staggered && slots > 0 ? most - 15 : most;
+      if (f - first == 2 || f - first == 5)
+        group_first = latency;
+      $display("sink stop, %s: frame %0d, %0d slots missed before it: last transfer %0d cycles after its last sample, %0d to %0d expected",
+               sinks, f - first, slots, latency, least, most);
+      if (latency < least || latency > most)
+        fail($sformatf("sink stop, %s: frame %0d took %0d cycles from its last sample to its last transfer, %0d to %0d expected after %0d missed slots (%0d before the stops)",
+                       sinks, f - first, latency, least, most, slots, base));
+      else if (latency != group_first)
+        fail($sformatf("sink stop, %s: frame %0d took %0d cycles, the first frame after the same stop %0d",
+                       sinks, f - first, latency, group_first));
+    end
+  endtask
+
+  task automatic run_sink_stop();
+    int dropped;
+    int missing;
+    int total = 0;
+    deadline_ns = $realtime + 1.0e6;
+    start_up(0, 1);
+    sink_stop_frames(1'b0, missing);
+    total += missing;
+    sink_stop_frames(1'b1, missing);
+    total += missing;
+    read_drop_count(dropped);
+    $display("sink stop: 41 slots missed twice, %0d sub-channels dropped, %0d missing at the ports", dropped, total);
+    if (dropped != 0 || total != 0)
+      fail($sformatf("sink stop: DRAIN_DROP_COUNT %0d, %0d sub-channels missing at the ports", dropped, total));
+    check_registers();
+  endtask
+
+  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    bit error;
+    raw_read(address, value, error);
+    if (error || value !== expected)
+      fail($sformatf("%s: read of %03h gave %08h (PSLVERR %0b), expected %08h", what, address, value, error, expected));
+  endtask
+
+  task automatic run_mbist_midframe();
+    longint start;
+    int first_beat;
+    int first_frame;
+    deadline_ns = $realtime + 1.5e6;
+    start_up(0, 1);
+
+    // Frames 0 and 1 complete, and the test starts after 500 samples of frame 2. The sinks take one transfer
+    // in 16 cycles, port p at slot 14 - 2p, so frame 0 is cut in mid-drain with its ports at different points.
+    set_sink_slots(2);
+    first_beat = beats_driven;
+    first_frame = sb_count;
+    send(STREAM_GOOD, 0);
+    send(STREAM_GOOD, 1);
+    send(STREAM_GOOD, 2);
+    while (beats_driven < first_beat + 2 * 1024 + 500)
+      @(posedge clk);
+    write(ADDR_MBIST, 32'h1);
+    start = cycle;
+    if (!mbist_running)
+      fail("memory test start refused");
+    if (beats_driven >= first_beat + 3 * 1024 || port_frame[0] != first_frame || port_sub[0] == 0)
+      fail("bench schedule: the test did not start inside frame 2 with frame 0 in mid-drain");
+
+    // the cut frame counts once, as refused, and the rest of its beats count nothing
+    wait_stream_idle();
+    expect_read(ADDR_FRAME_COUNT, 32'd2, "frames complete before the test");
+    expect_read(ADDR_MALFORMED_COUNT, 32'd0, "frame cut by the test");
+    expect_read(ADDR_REFUSED_COUNT, 32'd1, "frame cut by the test");
+    expect_read(ADDR_STATUS, 32'h0000_0802, "frame cut by the test");
+    expect_read(ADDR_MBIST, 32'h1, "test running");
+
+    // a frame that starts while the test runs is refused as before
+    send(STREAM_GOOD, 3);
+    wait_stream_idle();
+    expect_read(ADDR_REFUSED_COUNT, 32'd2, "frame started while the test runs");
+    finish_mbist(start);
+    abandon_frames(1'b0);
+    check_registers();
+
+    // refused until the next commit, then checked again
+    write(ADDR_STATUS, 32'h0000_0800);
+    read(ADDR_STATUS);
+    send(STREAM_GOOD, 4);
+    wait_stream_idle();
+    read(ADDR_REFUSED_COUNT);
+    read(ADDR_STATUS);
+    set_ready(READY_ALWAYS);
+    load_table(1);
+    write_config(2);
+    commit(1'b1);
+    read(ADDR_STATUS);
+    send(STREAM_GOOD, 5);
+    send(STREAM_GOOD, 6);
+    wait_stream_idle();
+    wait_drained();
+    check_registers();
+    expect_read(ADDR_FRAME_COUNT, 32'd4, "frames after the recommit");
+
+    mbist_start_sweep();
+  endtask
+
+  // The memory test is started by a write to MBIST set up a fixed number of pclk edges after a reference edge,
+  // and one beat is released a chosen number of clk cycles after the same edge, as in timed_status.
+  localparam int MBIST_LAUNCH_EDGES = 1;
+  localparam int MBIST_SWEEP_CYCLES = 16;
+  localparam int EITHER_OUTCOME = -1;
+
+  task automatic timed_mbist_start(input int delay);
+    do
+      @(posedge pclk);
+    while (pclk_count % 3 != 0);
+    fork
+      begin
+        repeat (MBIST_LAUNCH_EDGES - 1)
+          @(posedge pclk);
+        @(negedge pclk);
+        write(ADDR_MBIST, 32'h1);
+        if (!mbist_running)
+          fail($sformatf("timed memory test start with release delay %0d refused", delay));
+      end
+      begin
+        repeat (delay)
+          @(posedge clk);
+        @(negedge clk);
+        if (stream_steps != 0)
+          fail("bench schedule: the beats released before are not sent yet");
+        stream_steps = 1;
+      end
+    join
+  endtask
+
+  // One point of the sweep, from a reset and a commit. Frame 0 has 100 samples in when the timed beat is
+  // released. With next_start that beat starts frame 1, else it is an early elem_tlast of frame 0. The counters
+  // are read while the test runs, and every frame start must be in exactly one of them. With EITHER_OUTCOME the
+  // early elem_tlast is taken (one malformed frame) or the test cuts frame 0 first (one refused frame), and
+  // malformed tells which. The test runs to its end, because a reset while it runs switches the macros' BIST
+  // pins in the middle of an access.
+  task automatic mbist_start_point(input int delay, input bit next_start, input int want_malformed,
+                                   input int want_refused, input string when, output int malformed);
+    logic [31:0] frames;
+    logic [31:0] malformed_value;
+    logic [31:0] refused;
+    logic [31:0] status;
+    logic [31:0] test;
+    bit [4:0] error;
+    int first_start;
+    int first_beat;
+    int starts;
+    bit counts_right;
+    longint start;
+    string what;
+    string expected;
+    reset_both();
+    commit(1'b0);
+    first_start = frames_started;
+    first_beat = beats_driven;
+    if (next_start) begin
+      send(STREAM_PARTIAL, 0, 100);
+      send(STREAM_STEPPED, 1);
+    end
+    else begin
+      send(STREAM_STEPPED, 0, 101);
+      @(negedge clk);
+      stream_steps = 100;
+    end
+    while (beats_driven < first_beat + 100)
+      @(posedge clk);
+    repeat (4)
+      @(posedge clk);
+    timed_mbist_start(delay);
+    start = cycle;
+    repeat (8)
+      @(posedge clk);
+    if (beats_driven != first_beat + 101)
+      fail($sformatf("bench schedule: %0d beats sent, 101 expected", beats_driven - first_beat));
+
+    raw_read(ADDR_FRAME_COUNT, frames, error[0]);
+    raw_read(ADDR_MALFORMED_COUNT, malformed_value, error[1]);
+    raw_read(ADDR_REFUSED_COUNT, refused, error[2]);
+    raw_read(ADDR_STATUS, status, error[3]);
+    raw_read(ADDR_MBIST, test, error[4]);
+    starts = frames_started - first_start;
+    malformed = int'(malformed_value);
+    what = next_start ? "frame start" : "early elem_tlast";
+    if (when != "")
+      what = {what, " ", when};
+    if (want_malformed == EITHER_OUTCOME) begin
+      counts_right = (malformed_value == 32'd1 && refused == 32'd0) || (malformed_value == 32'd0 && refused == 32'd1);
+      expected = "0, 1, 0 or 0, 0, 1";
+    end
+    else begin
+      counts_right = malformed_value == want_malformed && refused == want_refused;
+      expected = $sformatf("0, %0d, %0d", want_malformed, want_refused);
+    end
+    $display("release delay %0d, %s: FRAME_COUNT %0d, MALFORMED_COUNT %0d, REFUSED_COUNT %0d, frame starts %0d", delay,
+             what, frames, malformed_value, refused, starts);
+    if (error != '0 || !counts_right || frames != 32'd0 || frames + malformed_value + refused != starts
+        || status !== 32'h0000_0800 || test !== 32'h1)
+      fail($sformatf({"memory test started with the %s (release delay %0d): FRAME_COUNT, MALFORMED_COUNT, REFUSED_COUNT ",
+                      "%0d, %0d, %0d for %0d frame starts, STATUS %08h, MBIST %08h, PSLVERR %05b; expected %s, ",
+                      "STATUS 00000800, MBIST 00000001"},
+                     what, delay, frames, malformed_value, refused, starts, status, test, error, expected));
+
+    stream_abort = 1'b1;
+    repeat (3)
+      @(posedge clk);
+    stream_abort = 1'b0;
+    stream_steps = 0;
+    wait_stream_idle();
+    finish_mbist(start);
+  endtask
+
+  // The cycle in which the test reaches the receiver is found by halving the span of release delays for an
+  // early elem_tlast of the frame in progress: taken before the test starts, it counts one malformed frame,
+  // while in the cycle of the start or later the test cuts the frame first. A frame start is then released
+  // so that the receiver sees it before, in and after the cycle in which the test starts.
+  task automatic mbist_start_sweep();
+    int early = 0;
+    int late = MBIST_SWEEP_CYCLES - 1;
+    int middle;
+    int malformed;
+    deadline_ns = $realtime + 0.5e6;
+    pclk_half_ns = clk_period_ns * 4.0 / 3.0;
+    pclk_locked = 1'b1;
+    mbist_start_point(early, 1'b0, EITHER_OUTCOME, 0, "", malformed);
+    if (malformed != 1)
+      fail($sformatf("an early elem_tlast released %0d cycles after the reference edge is not taken before the test",
+                     early));
+    mbist_start_point(late, 1'b0, EITHER_OUTCOME, 0, "", malformed);
+    if (malformed != 0)
+      fail($sformatf("an early elem_tlast released %0d cycles after the reference edge is taken before the test", late));
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      mbist_start_point(middle, 1'b0, EITHER_OUTCOME, 0, "", malformed);
+      if (malformed == 1)
+        early = middle;
+      else
+        late = middle;
+    end
+    $display("the test starts in the cycle in which a beat released %0d cycles after the reference edge reaches the receiver",
+             late);
+
+    // Before: the start cuts frame 0, and frame 1 is cut by the test or refused. Same cycle: the start cuts
+    // frame 0 first and is refused. After: the test cuts frame 0, and the start is refused. The write that
+    // starts the test clears CONFIG_VALID, which may refuse a start one cycle before the test, so a start
+    // two cycles before is also sent, which the test then cuts.
+    mbist_start_point(late - 2, 1'b1, 1, 1, "two cycles before the test starts", malformed);
+    mbist_start_point(late - 1, 1'b1, 1, 1, "one cycle before the test starts", malformed);
+    mbist_start_point(late, 1'b1, 1, 1, "in the cycle in which the test starts", malformed);
+    mbist_start_point(late + 1, 1'b1, 0, 2, "one cycle after the test starts", malformed);
+
+    // The test has not moved to a later cycle. An earlier one would have made the frame start in its cycle
+    // come after it.
+    mbist_start_point(late, 1'b0, 0, 1, "in the cycle in which the test starts", malformed);
+
+    reset_both();
+    check_registers();
+  endtask
+
   // main
 
   initial begin
@@ -2765,16 +3294,32 @@
     case (test_name)
       "workload": run_workload();
       "commits": run_commits();
-      "backpressure": run_backpressure();
+      // The sign-off bench takes twelve runs, so the sink and memory test runs of release 2.1 follow runs
+      // of the same kind.
+      "backpressure": begin
+        run_backpressure();
+        run_staggered();
+        run_random_sinks();
+        run_random_phases();
+        run_sink_stop();
+      end
       "pending": run_pending();
       "malformed": run_malformed();
       "presetn": run_presetn();
       "rstn": run_rstn();
       "saturation": run_saturation();
-      "mbist": run_mbist();
+      "mbist": begin
+        run_mbist();
+        run_mbist_midframe();
+      end
       "scan": run_scan();
       "capture": run_capture();
       "drain_status": run_drain_status();
+      "staggered": run_staggered();
+      "random_sinks": run_random_sinks();
+      "sink_stop": run_sink_stop();
+      "random_phases": run_random_phases();
+      "mbist_midframe": run_mbist_midframe();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(posedge clk);
