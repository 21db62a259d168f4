diff --git a/design.json b/design.json
index bc3e310..112660b 100644
--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/node_memory.sv",
     "rtl/sram_2p_256x32.sv",
     "rtl/output_fifo.sv",
+    "rtl/calibration_setting.sv",
     "rtl/output_link.sv",
     "rtl/output_packer.sv",
     "rtl/param_fetch.sv",
diff --git a/rtl/calibration_setting.sv b/rtl/calibration_setting.sv
new file mode 100644
index 0000000..dbeff22
--- /dev/null
+++ b/rtl/calibration_setting.sv
@@ -0,0 +1,39 @@
+module calibration_setting #(
+    parameter int SLOPE = 0,
+    parameter int OFFSET = 0
+) (
+    output logic [5:0]  slope,
+    output logic [11:0] offset
+);
+
+    // Each bit is a kit tie cell, kept by synthesis as an instance, so the
+    // calibration's arithmetic stays general. A new slope or offset fitted to
+    // the routed layout changes only the masters of these cells.
+    localparam logic [5:0]  SLOPE_BITS = 6'(SLOPE);
+    localparam logic [11:0] OFFSET_BITS = 12'(OFFSET);
+
+    for (genvar index = 0; index < 6; index++) begin : g_slope
+        if (SLOPE_BITS[index]) begin : g_tie
+            sg13g2_tiehi u_tie (
+                .L_HI(slope[index])
+            );
+        end else begin : g_tie
+            sg13g2_tielo u_tie (
+                .L_LO(slope[index])
+            );
+        end
+    end
+
+    for (genvar index = 0; index < 12; index++) begin : g_offset
+        if (OFFSET_BITS[index]) begin : g_tie
+            sg13g2_tiehi u_tie (
+                .L_HI(offset[index])
+            );
+        end else begin : g_tie
+            sg13g2_tielo u_tie (
+                .L_LO(offset[index])
+            );
+        end
+    end
+
+endmodule
diff --git a/rtl/csr.sv b/rtl/csr.sv
index 85ab9e4..daa821e 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -18,9 +18,9 @@ module csr (
     output logic [2:0]       reset_request,
     input  logic [2:0]       reset_busy,
     output logic             delay_override_enable,
-    output logic [3:0]       delay_override_tap,
-    input  logic [3:0]       delay_tap_core,
-    input  logic [5:0]       delay_count_core,
+    output logic [6:0]       delay_override_tap,
+    input  logic [6:0]       delay_tap_core,
+    input  logic [6:0]       delay_count_core,
     output logic [5:0]       inject_bit_a,
     output logic             inject_enable_a,
     output logic [5:0]       inject_bit_b,
@@ -125,7 +125,7 @@ module csr (
                 layer_root[layer_select] <= access_write_data[9:0];
             end
             if (access_address == ADDRESS_DELAY_CTRL) begin
-                delay_override_tap <= access_write_data[11:8];
+                delay_override_tap <= {access_write_data[15:13], access_write_data[11:8]};
                 delay_override_enable <= access_write_data[12];
             end
             if (access_address == ADDRESS_ALARM_LIMITS) begin
@@ -229,7 +229,7 @@ module csr (
             ADDRESS_LAYER_ENABLE: access_read_data[7:0] = layer_enable;
             ADDRESS_CREDIT_INIT: access_read_data[7:0] = credit_init;
             ADDRESS_RESET_REQ: access_read_data[2:0] = reset_busy;
-            ADDRESS_DELAY_CTRL: access_read_data = {10'd0, delay_count_core, 3'd0, delay_override_enable, delay_override_tap, 4'd0, delay_tap_core};
+            ADDRESS_DELAY_CTRL: access_read_data = {9'd0, delay_count_core, delay_override_tap[6:4], delay_override_enable, delay_override_tap[3:0], 1'b0, delay_tap_core};
             ADDRESS_INJECT: access_read_data = {17'd0, inject_enable_b, inject_bit_b, 1'b0, inject_enable_a, inject_bit_a};
             ADDRESS_FRAME_COUNT: access_read_data = frame_count;
             ADDRESS_WALK_CYCLES: access_read_data = walk_cycles;
diff --git a/rtl/delay_line.sv b/rtl/delay_line.sv
index 8827f6f..c240e14 100644
--- a/rtl/delay_line.sv
+++ b/rtl/delay_line.sv
@@ -1,16 +1,20 @@
 module delay_line (
     input  logic [16:0] data_in,
     input  logic [3:0]  tap,
+    input  logic [2:0]  fine_tap,
     output logic [16:0] data_out,
     input  logic        clock_in,
     output logic        clock_out,
     input  logic        replica_in,
-    output logic [63:0] replica_taps
+    output logic [95:0] replica_taps
 );
 
-    // tap t passes t cells, so tap 0 is the undelayed signal
+    // coarse tap t passes t delay cells and fine tap f passes f buffers, so
+    // code 0 is the undelayed signal
     for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_bit
         logic [15:0] line;
+        logic [3:0]  group;
+        logic        coarse;
 
         assign line[0] = data_in[bit_index];
 
@@ -22,8 +26,6 @@ module delay_line (
         end
 
         // tap select as a fixed tree of kit muxes, alike for every bit
-        logic [3:0] group;
-
         for (genvar quarter = 0; quarter < 4; quarter++) begin : g_group
             sg13g2_mux4_1 u_select (
                 .A0(line[4*quarter]),
@@ -43,13 +45,50 @@ module delay_line (
             .A3(group[3]),
             .S0(tap[2]),
             .S1(tap[3]),
+            .X(coarse)
+        );
+
+        // fine line: the mux2 passes 0 or 1 buffer, the mux4 0, 2, 4 or 6
+        // more, which keeps the steps more even than 0 to 3 and then 4
+        logic [7:0] fine_line;
+        logic [7:1] fine_input;
+        logic       fine_group;
+
+        assign fine_line[0] = coarse;
+        assign fine_input[1] = coarse;
+        assign fine_input[2] = fine_group;
+        assign fine_input[7:3] = fine_line[6:2];
+
+        for (genvar position = 1; position < 8; position++) begin : g_fine_cell
+            sg13g2_buf_1 u_cell (
+                .A(fine_input[position]),
+                .X(fine_line[position])
+            );
+        end
+
+        sg13g2_mux2_1 u_fine_group (
+            .A0(fine_line[0]),
+            .A1(fine_line[1]),
+            .S(fine_tap[0]),
+            .X(fine_group)
+        );
+
+        sg13g2_mux4_1 u_fine_select (
+            .A0(fine_group),
+            .A1(fine_line[3]),
+            .A2(fine_line[5]),
+            .A3(fine_line[7]),
+            .S0(fine_tap[1]),
+            .S1(fine_tap[2]),
             .X(data_out[bit_index])
         );
     end
 
-    // The forwarded clock passes the same two mux levels at tap 0, so the
-    // clock and the data differ by the delay cells alone.
+    // The forwarded clock passes the same four mux levels at code 0, so the
+    // clock and the data differ by the delay cells and buffers alone.
     logic clock_group;
+    logic clock_coarse;
+    logic clock_fine_group;
 
     sg13g2_mux4_1 u_clock_group (
         .A0(clock_in),
@@ -68,11 +107,28 @@ module delay_line (
         .A3(1'b0),
         .S0(1'b0),
         .S1(1'b0),
+        .X(clock_coarse)
+    );
+
+    sg13g2_mux2_1 u_clock_fine_group (
+        .A0(clock_coarse),
+        .A1(1'b0),
+        .S(1'b0),
+        .X(clock_fine_group)
+    );
+
+    sg13g2_mux4_1 u_clock_fine_select (
+        .A0(clock_fine_group),
+        .A1(1'b0),
+        .A2(1'b0),
+        .A3(1'b0),
+        .S0(1'b0),
+        .S1(1'b0),
         .X(clock_out)
     );
 
-    // replica, measured against the out_clk half period
-    for (genvar position = 0; position < 64; position++) begin : g_replica
+    // replica, measured against the out_clk period
+    for (genvar position = 0; position < 96; position++) begin : g_replica
         if (position == 0) begin : g_first
             sg13g2_dlygate4sd3_1 u_cell (
                 .A(replica_in),
diff --git a/rtl/output_link.sv b/rtl/output_link.sv
index fa473eb..306a52f 100644
--- a/rtl/output_link.sv
+++ b/rtl/output_link.sv
@@ -1,4 +1,7 @@
-module output_link (
+module output_link #(
+    parameter int CALIBRATION_SLOPE = 32,
+    parameter int CALIBRATION_OFFSET = -87
+) (
     input  logic         out_clk,
     input  logic         out_rst_n,
     input  logic         out_por_n,
@@ -18,9 +21,9 @@ module output_link (
     output logic         output_stopped,
 
     input  logic         delay_override_enable,
-    input  logic [3:0]   delay_override_tap,
-    output logic [3:0]   delay_tap_core,
-    output logic [5:0]   delay_count_core,
+    input  logic [6:0]   delay_override_tap,
+    output logic [6:0]   delay_tap_core,
+    output logic [6:0]   delay_count_core,
 
     output logic [15:0]  raster_data_core,
     output logic         raster_valid_core,
@@ -37,20 +40,28 @@ module output_link (
     logic [7:0]   credit_count;
     logic         stop_synced;
 
-    logic [4:0]   override_synced;
-    logic [4:0]   override_previous;
-    logic [4:0]   override_held;
+    logic [7:0]   override_synced;
+    logic [7:0]   override_previous;
+    logic [7:0]   override_held;
     logic [9:0]   calibration_timer;
     logic         replica_launch;
-    logic [63:0]  replica_taps;
-    logic [63:0]  replica_sample;
-    logic [5:0]   sample_count;
-    logic [5:0]   replica_count;
+    logic         replica_sampled;
+    logic [95:0]  replica_taps;
+    logic [95:0]  replica_sample;
+    logic [6:0]   sample_count;
+    logic [6:0]   replica_count;
     logic         count_valid;
-    logic [11:0]  tap_scaled;
+    logic [5:0]   slope;
+    logic [11:0]  offset;
+    logic [12:0]  product;
+    logic [14:0]  position;
+    logic [14:0]  fine_scaled;
     logic [3:0]   tap_measured;
+    logic [2:0]   fine_measured;
     logic [3:0]   tap_wanted;
+    logic [2:0]   fine_wanted;
     logic [3:0]   tap_active;
+    logic [2:0]   fine_tap_active;
 
     logic [127:0] next_record;
     logic         next_valid;
@@ -67,8 +78,8 @@ module output_link (
     logic         quiet;
 
     logic         report_toggle;
-    logic [3:0]   report_tap;
-    logic [5:0]   report_count;
+    logic [6:0]   report_tap;
+    logic [6:0]   report_count;
     logic         report_synced;
     logic         report_seen;
 
@@ -125,7 +136,7 @@ module output_link (
     );
 
     // override, taken once it has been steady for a cycle
-    sync_2ff #(.WIDTH(5)) u_override_sync (
+    sync_2ff #(.WIDTH(8)) u_override_sync (
         .clk(out_clk),
         .rst_n(out_rst_n),
         .d({delay_override_enable, delay_override_tap}),
@@ -149,15 +160,18 @@ module output_link (
         if (!out_rst_n) begin
             calibration_timer <= '0;
             replica_launch <= 1'b0;
+            replica_sampled <= 1'b0;
         end else begin
             calibration_timer <= calibration_timer + 10'd1;
             replica_launch <= (calibration_timer == 10'd0);
+            replica_sampled <= replica_launch;
         end
     end
 
     delay_line u_delay_line (
         .data_in(ddr_out),
         .tap(tap_active),
+        .fine_tap(fine_tap_active),
         .data_out({raster_valid_core, raster_data_core}),
         .clock_in(forwarded_clock),
         .clock_out(raster_clk_core),
@@ -165,10 +179,10 @@ module output_link (
         .replica_taps(replica_taps)
     );
 
-    // The replica is sampled on the falling edge because the measurement is
-    // defined against the half period. These flops drive only the count,
-    // which is taken at the next rising edge.
-    always_ff @(negedge out_clk or negedge out_rst_n) begin
+    // The replica's edge leaves at the rising edge that raises replica_launch
+    // and is sampled one full period later. These flops drive only the count,
+    // which is taken at the rising edge after that.
+    always_ff @(posedge out_clk or negedge out_rst_n) begin
         if (!out_rst_n) begin
             replica_sample <= '0;
         end else begin
@@ -176,16 +190,16 @@ module output_link (
         end
     end
 
-    // thermometer to count, 64 cells passed reads as 63
+    // thermometer to count, 96 cells passed reads as 95
     always_comb begin
-        sample_count = 6'd0;
-        for (int position = 0; position < 63; position++) begin
-            if (replica_sample[position] & ~replica_sample[position+1]) begin
-                sample_count = sample_count | 6'(position + 1);
+        sample_count = 7'd0;
+        for (int index = 0; index < 95; index++) begin
+            if (replica_sample[index] & ~replica_sample[index+1]) begin
+                sample_count = sample_count | 7'(index + 1);
             end
         end
-        if (replica_sample[63]) begin
-            sample_count = 6'd63;
+        if (replica_sample[95]) begin
+            sample_count = 7'd95;
         end
     end
 
@@ -193,24 +207,53 @@ module output_link (
         if (!out_rst_n) begin
             replica_count <= '0;
             count_valid <= 1'b0;
-        end else if (replica_launch) begin
+        end else if (replica_sampled) begin
             replica_count <= sample_count;
             count_valid <= 1'b1;
         end
     end
 
-    assign tap_scaled = 12'd35 * {6'd0, replica_count} + 12'd64;
-    assign tap_measured = tap_scaled[11] ? 4'd15 : tap_scaled[10:7];
-    assign tap_wanted = override_held[4] ? override_held[3:0] : tap_measured;
+    calibration_setting #(
+        .SLOPE(CALIBRATION_SLOPE),
+        .OFFSET(CALIBRATION_OFFSET)
+    ) u_calibration_setting (
+        .slope(slope),
+        .offset(offset)
+    );
+
+    // Position p = slope * count - offset in 1/256 of a coarse tap, and the
+    // code that it rounds to. A coarse step counts as 96/16 = 6 fine steps,
+    // as the built lines measure at every corner, so the fine tap stays at 6
+    // or below. Below 0 the code is 0, and from 4,096 on it is the longest.
+    assign product = slope * replica_count;
+    assign position = {2'b00, product} - {{3{offset[11]}}, offset};
+    assign fine_scaled = 15'(position[7:0]) * 15'd96 + 15'd2048;
+
+    always_comb begin
+        tap_measured = position[11:8];
+        fine_measured = fine_scaled[14:12];
+        if (position[14]) begin
+            tap_measured = 4'd0;
+            fine_measured = 3'd0;
+        end else if (position[13:12] != 2'b00) begin
+            tap_measured = 4'd15;
+            fine_measured = 3'd7;
+        end
+    end
+
+    assign tap_wanted = override_held[7] ? override_held[3:0] : tap_measured;
+    assign fine_wanted = override_held[7] ? override_held[6:4] : fine_measured;
 
-    // a tap changes only with no record on the line this cycle or the next
+    // a code changes only with no record on the line this cycle or the next
     assign quiet = ~rise_stage[16] & ~fall_hold[16];
 
     always_ff @(posedge out_clk or negedge out_rst_n) begin
         if (!out_rst_n) begin
             tap_active <= '0;
+            fine_tap_active <= '0;
         end else if (quiet) begin
             tap_active <= tap_wanted;
+            fine_tap_active <= fine_wanted;
         end
     end
 
@@ -298,7 +341,7 @@ module output_link (
             report_count <= '0;
         end else if (calibration_timer[1:0] == 2'd3) begin
             report_toggle <= ~report_toggle;
-            report_tap <= tap_active;
+            report_tap <= {fine_tap_active, tap_active};
             report_count <= replica_count;
         end
     end
diff --git a/rtl/wre_core.sv b/rtl/wre_core.sv
index 4e0cbbf..6dd4916 100644
--- a/rtl/wre_core.sv
+++ b/rtl/wre_core.sv
@@ -149,9 +149,9 @@ module wre_core
     logic          credit_load;
     logic [7:0]    credit_init;
     logic          delay_override_enable;
-    logic [3:0]    delay_override_tap;
-    logic [3:0]    delay_tap_core;
-    logic [5:0]    delay_count_core;
+    logic [6:0]    delay_override_tap;
+    logic [6:0]    delay_tap_core;
+    logic [6:0]    delay_count_core;
 
     // status events
     logic        event_walk_limit;
