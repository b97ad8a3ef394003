diff --git a/rtl/kenmare_kf.sv b/rtl/kenmare_kf.sv
index 5bb43d4..f3a44d6 100644
--- a/rtl/kenmare_kf.sv
+++ b/rtl/kenmare_kf.sv
@@ -136,6 +136,7 @@ module kenmare_kf #(
   logic [6:0]                   gain_bin;
   logic [17:0]                  drive_i_out;
   logic [17:0]                  drive_q_out;
+  logic                         drive_saturated;
   logic                         push;
   logic                         capture_state;
   logic [2:0]                   capture_index;
@@ -430,6 +431,7 @@ module kenmare_kf #(
     .rf_drive_cavity  (rf_drive_cavity),
     .rf_drive_i       (rf_drive_i),
     .rf_drive_q       (rf_drive_q),
+    .drive_saturated  (drive_saturated),
     .drive_i_out      (drive_i_out),
     .drive_q_out      (drive_q_out)
   );
@@ -542,6 +544,9 @@ module kenmare_kf #(
     .round_count        (round_count),
     .fault_pulse        (fault_pulse),
     .fault_cavity       (fault_cavity),
+    .drive_valid        (rf_drive_valid),
+    .drive_cavity       (rf_drive_cavity),
+    .drive_saturated    (drive_saturated),
     .freeze_request     (freeze_request),
     .dump_request       (dump_request),
     .rearm_request      (rearm_request),
diff --git a/rtl/kf_control_registers.sv b/rtl/kf_control_registers.sv
index cb0740f..de443a1 100644
--- a/rtl/kf_control_registers.sv
+++ b/rtl/kf_control_registers.sv
@@ -33,6 +33,9 @@ module kf_control_registers (
   input  logic [31:0] round_count,
   input  logic        fault_pulse,
   input  logic [2:0]  fault_cavity,
+  input  logic        drive_valid,
+  input  logic [2:0]  drive_cavity,
+  input  logic        drive_saturated,
   output logic        freeze_request,
   output logic        dump_request,
   output logic        rearm_request,
@@ -222,6 +225,22 @@ module kf_control_registers (
     end
   end
 
+  // Keep drive saturation until cleared; a new saturation wins over the clear
+  logic [7:0] saturation_status;
+  logic [7:0] saturation_set;
+  logic [7:0] saturation_clear;
+
+  assign saturation_set = (drive_valid & drive_saturated) ? 8'd1 << drive_cavity : 8'd0;
+  assign saturation_clear = (register_write & access_register[STATUS] & access_strobe[2]) ? access_data[23:16] : 8'd0;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      saturation_status <= '0;
+    end else begin
+      saturation_status <= saturation_set | (saturation_status & ~saturation_clear);
+    end
+  end
+
   // Send command pulses
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -246,7 +265,7 @@ module kf_control_registers (
   always_comb begin
     read_word[ID] = IDENTITY;
     read_word[CONTROL] = {31'd0, run};
-    read_word[STATUS] = {16'd0, fault_status, 7'd0, running};
+    read_word[STATUS] = {8'd0, saturation_status, fault_status, 7'd0, running};
     read_word[HOLD] = {24'd0, hold};
     read_word[ROUND_PERIOD] = {16'd0, round_period};
     read_word[SAMPLE_T] = sample_t;
diff --git a/rtl/kf_float_to_int.sv b/rtl/kf_float_to_int.sv
index 3f3b943..118e116 100644
--- a/rtl/kf_float_to_int.sv
+++ b/rtl/kf_float_to_int.sv
@@ -3,7 +3,8 @@
 module kf_float_to_int (
   input  logic [31:0] value,
   input  logic        bin_mode,
-  output logic [17:0] result
+  output logic [17:0] result,
+  output logic        saturated
 );
 
   logic       sign;
@@ -56,6 +57,12 @@ module kf_float_to_int (
     end
   end
 
+  // flag a rounded value outside the 18-bit range
+  // A negative value with exponent 144 rounds to -131072 up to a significand fraction of 32 / 2^23,
+  // where the tie goes to the even -131072 too.
+  assign saturated = !nan && (sign ? (exponent >= 8'd145 || (exponent == 8'd144 && value[22:0] > 23'd32))
+                                   : (too_large || positive_overflow));
+
   // floor and clamp to a bin
   logic [6:0] bin;
 
diff --git a/rtl/kf_sample_port.sv b/rtl/kf_sample_port.sv
index d833f49..d6137bf 100644
--- a/rtl/kf_sample_port.sv
+++ b/rtl/kf_sample_port.sv
@@ -27,6 +27,7 @@ module kf_sample_port (
   output logic [2:0]         rf_drive_cavity,
   output logic signed [17:0] rf_drive_i,
   output logic signed [17:0] rf_drive_q,
+  output logic               drive_saturated,
   output logic [17:0]        drive_i_out,
   output logic [17:0]        drive_q_out
 );
@@ -49,6 +50,9 @@ module kf_sample_port (
   logic [17:0]          converted_value;
   logic [17:0]          drive_hold_i;
   logic [17:0]          drive_hold_q;
+  logic                 converted_saturated;
+  logic                 drive_hold_saturated_i;
+  logic                 drive_hold_saturated_q;
 
   // Capture the west-edge inputs
   always_ff @(posedge clk or negedge reset_n) begin
@@ -168,21 +172,26 @@ module kf_sample_port (
   // Convert to a drive value or a gain bin
   kf_float_to_int u_float_to_int (
     .value    (operand_value),
-    .bin_mode (operand_bin),
-    .result   (converted_value)
+    .bin_mode  (operand_bin),
+    .result    (converted_value),
+    .saturated (converted_saturated)
   );
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       drive_hold_i <= '0;
       drive_hold_q <= '0;
+      drive_hold_saturated_i <= 1'b0;
+      drive_hold_saturated_q <= 1'b0;
       gain_bin <= '0;
     end else begin
       if (operand_drive_i) begin
         drive_hold_i <= converted_value;
+        drive_hold_saturated_i <= converted_saturated;
       end
       if (operand_drive_q) begin
         drive_hold_q <= converted_value;
+        drive_hold_saturated_q <= converted_saturated;
       end
       if (operand_bin) begin
         gain_bin <= converted_value[6:0];
@@ -197,12 +206,14 @@ module kf_sample_port (
       rf_drive_cavity <= '0;
       rf_drive_i <= '0;
       rf_drive_q <= '0;
+      drive_saturated <= 1'b0;
     end else begin
       rf_drive_valid <= drive_send;
       if (drive_send) begin
         rf_drive_cavity <= drive_cavity;
         rf_drive_i <= drive_hold_i;
         rf_drive_q <= drive_hold_q;
+        drive_saturated <= drive_hold_saturated_i | drive_hold_saturated_q;
       end
     end
   end
