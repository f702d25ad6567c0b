--- a/rtl/drain_unit.sv
+++ b/rtl/drain_unit.sv
@@ -53,18 +53,20 @@
   localparam int LEVEL_STAGE = 3;
   localparam int LAST_STAGE = 5;
 
-  // sequence: ports 0 to 7 of each sub-channel in turn
+  // sequence: each sub-channel's eight reads, in the order in which the ports free up
   logic       active;
   logic       loading;
   logic [1:0] buffer;
   logic [1:0] tag;
   logic [5:0] subchannel;
   logic [2:0] port;
+  logic [7:0] issued;
   logic       overwritten;
   logic [7:0] port_pending;
+  logic [7:0] port_free;
+  logic [7:0] held;
   logic       drop;
   logic       issue;
-  logic       advance;
   logic       wrap;
   logic       last_subchannel;
 
@@ -89,13 +91,55 @@
     end
   end
 
+  assign port_free = ~beam_tvalid & ~port_pending;
   assign drop = active && !loading && (overwritten || (advanced ? reached_following : reached_current));
-  assign issue = active && !loading && !flush && !drop && !beam_tvalid[port] && !port_pending[port];
-  assign advance = issue && port != 3'd7;
-  assign wrap = drop || (issue && port == 3'd7);
+  assign issue = active && !loading && !flush && !drop && port_free[port];
+  assign wrap = drop || (issue && (issued | held) == 8'hff);
   assign last_subchannel = subchannel == 6'd63;
   assign ready = !active;
 
+  // The port held next is the lowest one of the sub-channel that is free now and
+  // not read yet, else the lowest one not read yet. It is chosen from registers
+  // alone, so a port that beam_tready frees is served a cycle later. The choices
+  // for this sub-channel and the next are made side by side, and wrap picks one.
+  function automatic logic [2:0] lowest(input logic [7:0] mask);
+    logic       low_half;
+    logic [3:0] half;
+    logic       low_quarter;
+    logic [1:0] quarter;
+    low_half = |mask[3:0];
+    half = low_half ? mask[3:0] : mask[7:4];
+    low_quarter = |half[1:0];
+    quarter = low_quarter ? half[1:0] : half[3:2];
+    return {!low_half, !low_quarter, !quarter[0]};
+  endfunction
+
+  logic [7:0] read_now;
+  logic [7:0] unread;
+  logic [7:0] free_unread;
+  logic [7:0] free_next;
+  logic [7:0] next_issued;
+  logic [2:0] next_port;
+
+  assign held = 8'd1 << port;
+  assign read_now = issue ? held : 8'd0;
+  assign unread = ~issued & ~read_now;
+  assign free_unread = unread & port_free;
+  assign free_next = port_free & ~read_now;
+  assign next_issued = (loading || wrap) ? 8'd0 : issued | read_now;
+
+  always_comb begin
+    if ((loading || wrap) && free_next == 8'd0) begin
+      next_port = 3'd0;
+    end else if (loading || wrap) begin
+      next_port = lowest(free_next);
+    end else if (free_unread != 8'd0) begin
+      next_port = lowest(free_unread);
+    end else begin
+      next_port = lowest(unread);
+    end
+  end
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       active <= 1'b0;
@@ -104,6 +148,7 @@
       tag <= '0;
       subchannel <= '0;
       port <= '0;
+      issued <= '0;
       overwritten <= 1'b0;
       subchannel_dropped <= 1'b0;
     end else begin
@@ -119,17 +164,17 @@
           tag <= start_tag;
           subchannel <= '0;
           port <= '0;
+          issued <= '0;
           overwritten <= 1'b0;
         end
       end else begin
+        port <= next_port;
+        issued <= next_issued;
         if (wrap) begin
           subchannel <= subchannel + 6'd1;
-          port <= '0;
           if (last_subchannel) begin
             active <= 1'b0;
           end
-        end else if (advance) begin
-          port <= port + 3'd1;
         end
         if (frame_complete && fill_buffer == buffer) begin
           overwritten <= 1'b1;
@@ -141,7 +186,6 @@
   // Bank and row of the read that the sequence holds are looked up a cycle
   // ahead, so the bank ports take the read straight from registers. The
   // transform leaves beam b at position bitrev4(b).
-  logic [2:0]  next_port;
   logic [3:0]  next_beam;
   logic [3:0]  next_position;
   logic [5:0]  next_subchannel;
@@ -149,7 +193,6 @@
   logic [7:0]  target_row;
   logic [3:0]  target_beam;
 
-  assign next_port = (loading || wrap) ? 3'd0 : port + 3'd1;
   assign next_beam = tag_map[tag][4 * next_port +: 4];
   assign next_position = {next_beam[0], next_beam[1], next_beam[2], next_beam[3]};
   assign next_subchannel = wrap ? subchannel + 6'd1 : subchannel;
@@ -159,7 +202,7 @@
       target_bank <= '0;
       target_row <= '0;
       target_beam <= '0;
-    end else if (loading || wrap || advance) begin
+    end else if (active) begin
       target_bank <= {next_position[3] ^ next_position[2], next_position[1] ^ next_position[0]};
       target_row <= {next_subchannel, next_position[3], next_position[1]};
       target_beam <= next_beam;
--- a/rtl/elem_rx.sv
+++ b/rtl/elem_rx.sv
@@ -77,9 +77,7 @@
     malformed_next = 1'b0;
     second_malformed_next = 1'b0;
     refused_next = 1'b0;
-    if (state == IN_FRAME && mbist_running) begin
-      state_next = WAIT_COUNTED;
-    end else if (valid_in && user_in) begin
+    if (valid_in && user_in) begin
       malformed_next = state == IN_FRAME;
       if (!accept) begin
         refused_next = 1'b1;
@@ -95,6 +93,11 @@
         count_next = 10'd1;
         state_next = IN_FRAME;
       end
+    end else if (state == IN_FRAME && mbist_running) begin
+      // A frame cut short by the memory test counts as refused. A frame start in the
+      // same cycle cuts it first, as malformed, and is itself refused above.
+      refused_next = 1'b1;
+      state_next = WAIT_COUNTED;
     end else if (valid_in) begin
       case (state)
         IN_FRAME: begin
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -41,7 +41,7 @@
 
   // major release in bits 7 to 4, minor in bits 3 to 0
   localparam logic [23:0] DESIGN_CODE = 24'h4246_4E;
-  localparam logic [7:0] REVISION = 8'h12;
+  localparam logic [7:0] REVISION = 8'h13;
 
   // word addresses
   localparam logic [9:0] ID_ADDRESS = 10'h000;
