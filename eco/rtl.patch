--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -19,14 +19,14 @@
     input  logic        control_ready,
     input  logic        control_done,
     input  logic        snapshot_valid,
-    input  logic [37:0] snapshot
+    input  logic [38:0] snapshot
 );
 
   localparam logic [11:0] ID_OFFSET = 12'h000;
   localparam logic [11:0] CTRL_OFFSET = 12'h004;
   localparam logic [11:0] STATUS_OFFSET = 12'h008;
   localparam logic [11:0] BLOCKS_OFFSET = 12'h00C;
-  localparam logic [31:0] ID_VALUE = 32'h5250_0100 + LANES;
+  localparam logic [31:0] ID_VALUE = 32'h5250_0200 + LANES;
 
   logic        clk_side_alive;
   logic        alive_seen;
@@ -77,7 +77,7 @@
       read_value = {31'b0, enable};
     end
     if (is_status) begin
-      read_value = {26'b0, snapshot[5:0]};
+      read_value = {25'b0, snapshot[38], snapshot[5:0]};
     end
     if (is_blocks) begin
       read_value = snapshot[37:6];
--- a/rtl/bullhead_rpd.sv
+++ b/rtl/bullhead_rpd.sv
@@ -88,6 +88,8 @@
   logic                    error_bad_dest;
   logic                    error_rotation;
   logic                    error_bad_kind;
+  logic                    head_holding;
+  logic [LANES-1:0]        stage_holding;
 
   input_interface #(
       .LANES(LANES)
@@ -115,7 +117,9 @@
       .error_desc_range (error_desc_range),
       .error_bad_dest   (error_bad_dest),
       .error_rotation   (error_rotation),
-      .error_bad_kind   (error_bad_kind)
+      .error_bad_kind   (error_bad_kind),
+      .head_holding     (head_holding),
+      .stage_holding    (stage_holding)
   );
 
   // descriptors and dispatch
@@ -133,6 +137,8 @@
   logic             start_causal;
   logic             start_faulty;
   logic [11:0]      start_length;
+  logic             queue_holding;
+  logic             dispatch_holding;
 
   descriptor_queue u_queue (
       .clk          (clk),
@@ -143,7 +149,8 @@
       .head_valid   (head_valid),
       .head_word    (head_word),
       .head_pop     (head_pop),
-      .entry_release(block_started)
+      .entry_release(block_started),
+      .holding      (queue_holding)
   );
 
   dispatch #(
@@ -164,7 +171,8 @@
       .start_causal(start_causal),
       .start_faulty(start_faulty),
       .start_length(start_length),
-      .started     (block_started)
+      .started     (block_started),
+      .holding     (dispatch_holding)
   );
 
   // lanes
@@ -174,6 +182,7 @@
   logic [LANES-1:0]       word_ready;
   logic [LANES-1:0]       error_plane_length;
   logic [LANES-1:0]       error_segment_length;
+  logic [LANES-1:0]       lane_holding;
 
   // Each lane counts its ready bit over the k + 3 cycles that a beat takes from
   // lane_ready to its input: the ready register, the pin register and k + 1 bus stages.
@@ -205,7 +214,8 @@
         .word_data           (word_data[k]),
         .word_last           (word_last[k]),
         .error_plane_length  (error_plane_length[k]),
-        .error_segment_length(error_segment_length[k])
+        .error_segment_length(error_segment_length[k]),
+        .holding             (lane_holding[k])
     );
   end
 
@@ -216,6 +226,8 @@
   logic [63:0] read_beat_data;
   logic        read_beat_last;
   logic        block_sent;
+  logic        completion_empty;
+  logic        output_empty;
 
   completion_buffer #(
       .LANES(LANES)
@@ -230,7 +242,8 @@
       .read_launch(read_launch),
       .beat_valid (read_beat_valid),
       .beat_data  (read_beat_data),
-      .beat_last  (read_beat_last)
+      .beat_last  (read_beat_last),
+      .empty      (completion_empty)
   );
 
   output_interface u_output (
@@ -245,7 +258,8 @@
       .m_axis_tlast (m_axis_tlast),
       .m_axis_tvalid(m_axis_tvalid),
       .m_axis_tready(m_axis_tready),
-      .block_sent   (block_sent)
+      .block_sent   (block_sent),
+      .empty        (output_empty)
   );
 
   // registers and crossings
@@ -255,11 +269,36 @@
   logic        control_done;
   logic        clk_control_valid;
   logic [6:0]  clk_control_data;
-  logic [37:0] snapshot;
+  logic        idle;
+  logic [38:0] snapshot;
   logic        snapshot_ready;
   logic        snapshot_done;
   logic        apb_snapshot_valid;
-  logic [37:0] apb_snapshot;
+  logic [38:0] apb_snapshot;
+
+  logic             input_queue_idle;
+  logic             input_queue_steady;
+  logic [LANES-1:0] lane_idle;
+  logic             completion_idle;
+  logic             east_idle;
+  logic             west_idle;
+
+  // No work held anywhere from the input pins to m_axis. Each part of the die is
+  // registered where it lies, then the east lanes and the rest are registered once
+  // more on the way to the status crossing. Every part passes exactly two registers,
+  // so the moves of work between parts leave no gap. The queue's part counts as idle
+  // only after two idle cycles in a row, which covers the one cycle after a fill that
+  // its holding term leaves open.
+  always_ff @(posedge clk) begin
+    input_queue_idle <= !head_holding && !queue_holding && !dispatch_holding;
+    input_queue_steady <= input_queue_idle;
+    lane_idle <= ~(lane_holding | stage_holding);
+    completion_idle <= completion_empty && output_empty;
+    east_idle <= &lane_idle[LANES-1:2];
+    west_idle <= &lane_idle[1:0] && input_queue_idle && input_queue_steady && completion_idle;
+  end
+
+  assign idle = east_idle && west_idle;
 
   clk_registers #(
       .LANES(LANES)
@@ -275,6 +314,7 @@
       .error_segment_length(error_segment_length),
       .error_bad_kind      (error_bad_kind),
       .block_sent          (block_sent),
+      .idle                (idle),
       .enable              (enable),
       .snapshot            (snapshot)
   );
@@ -296,7 +336,7 @@
 
   // refresh the snapshot continuously
   handshake_crossing #(
-      .WIDTH(38)
+      .WIDTH(39)
   ) u_status_crossing (
       .source_clk       (clk),
       .source_rst_n     (clk_rst_n),
--- a/rtl/clk_registers.sv
+++ b/rtl/clk_registers.sv
@@ -14,8 +14,9 @@
     input  logic [LANES-1:0] error_segment_length,
     input  logic             error_bad_kind,
     input  logic             block_sent,
+    input  logic             idle,
     output logic             enable,
-    output logic [37:0]      snapshot
+    output logic [38:0]      snapshot
 );
 
   logic [5:0]  status;
@@ -59,6 +60,6 @@
     end
   end
 
-  assign snapshot = {blocks_high, blocks_low, status};
+  assign snapshot = {idle, blocks_high, blocks_low, status};
 
 endmodule
--- a/rtl/completion_buffer.sv
+++ b/rtl/completion_buffer.sv
@@ -13,7 +13,8 @@
     output logic                   read_launch,
     output logic                   beat_valid,
     output logic [63:0]            beat_data,
-    output logic                   beat_last
+    output logic                   beat_last,
+    output logic                   empty
 );
 
   localparam int PAGES = 32;
@@ -436,4 +437,7 @@
     end
   end
 
+  // Bit 5 of the free count is set only with all 32 pages free.
+  assign empty = free_count[5] && !(|hold_valid);
+
 endmodule
--- a/rtl/descriptor_queue.sv
+++ b/rtl/descriptor_queue.sv
@@ -9,7 +9,8 @@
     output logic        head_valid,
     output logic [31:0] head_word,
     input  logic        head_pop,
-    input  logic        entry_release
+    input  logic        entry_release,
+    output logic        holding
 );
 
   logic        ram_write_enable;
@@ -101,4 +102,9 @@
     end
   end
 
+  // An entry shows here from its write until dispatch takes it from the head, but for
+  // the one cycle between its fill and the start of its fetch when the queue was empty.
+  // The read enable is the first fetch step under another name.
+  assign holding = ram_write_enable || ram_read_enable || |fetch_step[2:1] || head_valid;
+
 endmodule
--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -18,7 +18,8 @@
     output logic             start_causal,
     output logic             start_faulty,
     output logic [11:0]      start_length,
-    output logic             started
+    output logic             started,
+    output logic             holding
 );
 
   localparam logic [11:0] STEP = 12'(LANES);
@@ -103,4 +104,7 @@
     end
   end
 
+  // a descriptor taken from the queue and not yet started
+  assign holding = current_valid;
+
 endmodule
--- a/rtl/input_interface.sv
+++ b/rtl/input_interface.sv
@@ -26,7 +26,9 @@
     output logic                    error_desc_range,
     output logic                    error_bad_dest,
     output logic                    error_rotation,
-    output logic                    error_bad_kind
+    output logic                    error_bad_kind,
+    output logic                    head_holding,
+    output logic [LANES-1:0]        stage_holding
 );
 
   localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
@@ -182,6 +184,7 @@
     end
   end
 
+  logic [LANES-1:0]        stage_valid;
   logic [LANES-1:0]        in_valid;
   logic [LANES-1:0][2:0]   in_lane;
   logic [LANES-1:0]        in_kind;
@@ -278,6 +281,7 @@
     end
 
     assign stage_ready[k] = ready;
+    assign stage_valid[k] = valid;
     assign beat_valid[k] = valid && mine;
     assign beat_kind[k] = kind;
     assign beat_last[k] = last;
@@ -285,4 +289,9 @@
     assign beat_data[k] = data;
   end
 
+  // A skid entry is taken only behind a valid head, so the heads alone show
+  // whether a beat is held.
+  assign head_holding = head_valid;
+  assign stage_holding = stage_valid;
+
 endmodule
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -35,7 +35,8 @@
     output logic         word_last,
 
     output logic         error_plane_length,
-    output logic         error_segment_length
+    output logic         error_segment_length,
+    output logic         holding
 );
 
   // Clock gate. The FIFO write sides, the ready bit and the start capture stay on clk,
@@ -524,4 +525,9 @@
     end
   end
 
+  // The gate enable covers every beat or word on the move and a block being
+  // decoded. A beat that waits behind a loaded half, and a loaded half itself,
+  // show only in the slot records.
+  assign holding = gate_enable | (|plane_full) | (|segment_full);
+
 endmodule
--- a/rtl/output_interface.sv
+++ b/rtl/output_interface.sv
@@ -12,7 +12,8 @@
     output logic        m_axis_tlast,
     output logic        m_axis_tvalid,
     input  logic        m_axis_tready,
-    output logic        block_sent
+    output logic        block_sent,
+    output logic        empty
 );
 
   // hold every read in flight in four queued beats and the output register
@@ -86,4 +87,7 @@
     end
   end
 
+  // claimed counts reads in flight, queued beats and the output register
+  assign empty = claimed == 3'd0;
+
 endmodule
