--- a/rtl/lane/ahm_gain_unit.sv
+++ b/rtl/lane/ahm_gain_unit.sv
@@ -19,6 +19,7 @@
   input  logic [15:0] beta,
   input  logic [15:0] inv_beta,
   input  logic        adapt,
+  input  logic [4:0]  floor,
 
   output logic        matrix_read_enable,
   output logic [5:0]  matrix_read_address,
@@ -618,7 +619,7 @@
       update <= 1'b0;
       overflow_restart <= 1'b0;
     end else if (gain_step[2] && gain_rank[2] == 2'd0) begin
-      update <= adapt_sampled && !gain_overflow;
+      update <= adapt_sampled && !gain_overflow && exponent >= floor;
       overflow_restart <= adapt_sampled && gain_overflow;
     end
   end
--- a/rtl/lane/ahm_lane.sv
+++ b/rtl/lane/ahm_lane.sv
@@ -16,10 +16,7 @@
   input  logic [15:0]  cfg_beta,
   input  logic [15:0]  cfg_inv_beta,
   input  logic         cfg_adapt,
-  /* verilator lint_off UNUSEDSIGNAL */
-  // reserved for the floor test of the late change
   input  logic [4:0]   cfg_floor,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic         cfg_init_valid,
   input  logic         cfg_init_all,
   input  logic [2:0]   cfg_init_subband,
@@ -235,6 +232,16 @@
     .residual_energy(residual_energy)
   );
 
+  // the floor is taken from its port one edge ahead of the sample, so it sees
+  // the same writes as the captured adapt and needs no capture register
+  logic [4:0] floor_sampled;
+
+  always_ff @(posedge clk) begin
+    if (pass_active && pass_project && pass_count == 9'(SAMPLE_EDGES - 2)) begin
+      floor_sampled <= cfg_floor;
+    end
+  end
+
   // gain unit
   logic        matrix_read_enable;
   logic [5:0]  matrix_read_address;
@@ -261,6 +268,7 @@
     .beta(beta_captured),
     .inv_beta(inv_beta_captured),
     .adapt(adapt_captured),
+    .floor(floor_sampled),
     .matrix_read_enable(matrix_read_enable),
     .matrix_read_address(matrix_read_address),
     .matrix_read_data(matrix_read_data),
