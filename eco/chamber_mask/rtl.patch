--- a/rtl/config_bank.sv
+++ b/rtl/config_bank.sv
@@ -34,7 +34,8 @@
     output logic [11:0] anode_delay,
     output logic [3:0]  delay_load,
     output logic [3:0]  active_bank,
-    output logic [3:0]  map_valid
+    output logic [3:0]  map_valid,
+    output logic [3:0]  chamber_mask
 );
 
     // handshake synchronisers
@@ -148,12 +149,14 @@
     logic       bank_write;
     logic       swap_write;
     logic       status_write;
+    logic       mask_write;
     logic [3:0] delay_write;
 
     assign register_cycle = (state == REGISTER_WAIT) && bx_boundary;
     assign bank_write = register_cycle && copy_write;
     assign swap_write = bank_write && !copy_address[4] && copy_address[0];
-    assign status_write = bank_write && !copy_address[4] && !copy_address[0];
+    assign status_write = bank_write && !copy_address[4] && !copy_address[1] && !copy_address[0];
+    assign mask_write = bank_write && !copy_address[4] && copy_address[1];
 
     always_comb begin
         for (int chamber = 0; chamber < 4; chamber++) begin
@@ -178,6 +181,7 @@
             anode_delay <= 12'd0;
             active_bank <= 4'd0;
             map_valid <= 4'd0;
+            chamber_mask <= 4'd0;
         end else begin
             for (int chamber = 0; chamber < 4; chamber++) begin
                 if (delay_write[chamber]) begin
@@ -188,6 +192,9 @@
                 active_bank <= active_bank ^ copy_data[3:0];
                 map_valid <= map_valid | copy_data[3:0];
             end
+            if (mask_write) begin
+                chamber_mask <= copy_data[3:0];
+            end
         end
     end
 
@@ -212,6 +219,8 @@
         register_value = 32'd0;
         if (copy_address[4]) begin
             register_value[2:0] = anode_delay[3 * copy_address[1:0] +: 3];
+        end else if (copy_address[1]) begin
+            register_value[3:0] = chamber_mask;
         end else if (!copy_address[0]) begin
             register_value[11:0] = {active_bank, map_valid, 2'b00, phase_error, aligned};
         end
--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -61,6 +61,7 @@
     logic [3:0]        delay_load;
     logic [3:0]        active_bank;
     logic [3:0]        map_valid;
+    logic [3:0]        chamber_mask;
     logic [3:0]        access_enable;
     logic              access_write;
     logic [7:0]        access_address;
@@ -124,6 +125,7 @@
         .delay_load(delay_load),
         .active_bank(active_bank),
         .map_valid(map_valid),
+        .chamber_mask(chamber_mask),
         .access_enable(access_enable),
         .access_write(access_write),
         .access_address(access_address),
@@ -305,6 +307,7 @@
         .clk_bx(clk_bx),
         .phase_b(phase_b),
         .cathode_pair(cathode_pair),
+        .chamber_mask(chamber_mask),
         .anode_pair(anode_pair),
         .map_valid(captured_map_valid),
         .bx_number(bx_number),
--- a/rtl/event_assembly.sv
+++ b/rtl/event_assembly.sv
@@ -9,6 +9,7 @@
 
     // cycles 1 and 2
     input  logic [3:0][35:0]  cathode_pair,
+    input  logic [3:0]        chamber_mask,
     input  logic [3:0][21:0]  anode_pair,
     input  logic [3:0]        map_valid,
     input  logic [11:0]       bx_number,
@@ -24,6 +25,7 @@
     output logic [1:0][67:0]  east_half_data
 );
 
+    logic [3:0][35:0] masked_pair;
     logic [1:0][35:0] held_cathode_pair;
     logic [1:0][31:0] held_range;
     logic [3:0][21:0] held_anode_pair;
@@ -31,11 +33,23 @@
     logic [11:0]      held_bx_number;
     logic             held_window_clear;
 
+    // chamber mask
+    // Only the two cathode valid bits are cleared, so a masked chamber's
+    // events pair with nothing and its LCT words stay zero.
+    for (genvar chamber = 0; chamber < 4; chamber++) begin : g_mask
+        assign masked_pair[chamber] = {
+            cathode_pair[chamber][35] && !chamber_mask[chamber],
+            cathode_pair[chamber][34:18],
+            cathode_pair[chamber][17] && !chamber_mask[chamber],
+            cathode_pair[chamber][16:0]
+        };
+    end
+
     // hold at the end of cycle 2
     always_ff @(posedge clk_bx) begin
         if (phase_b) begin
-            held_cathode_pair[0] <= cathode_pair[0];
-            held_cathode_pair[1] <= cathode_pair[1];
+            held_cathode_pair[0] <= masked_pair[0];
+            held_cathode_pair[1] <= masked_pair[1];
             held_range[0] <= lookup_data[0];
             held_range[1] <= lookup_data[1];
             held_anode_pair <= anode_pair;
@@ -64,7 +78,7 @@
     always_comb begin
         for (int chamber = 2; chamber < 4; chamber++) begin
             if (phase_b)
-                east_half_data[chamber - 2] = {lookup_data[chamber], cathode_pair[chamber]};
+                east_half_data[chamber - 2] = {lookup_data[chamber], masked_pair[chamber]};
             else
                 east_half_data[chamber - 2] = {
                     held_window_clear,
--- a/rtl/ring_control.sv
+++ b/rtl/ring_control.sv
@@ -16,6 +16,7 @@
     output logic [3:0]   delay_load,
     output logic [3:0]   active_bank,
     output logic [3:0]   map_valid,
+    output logic [3:0]   chamber_mask,
     output logic [3:0]   access_enable,
     output logic         access_write,
     output logic [7:0]   access_address,
@@ -86,7 +87,8 @@
         .anode_delay(anode_delay),
         .delay_load(delay_load),
         .active_bank(active_bank),
-        .map_valid(map_valid)
+        .map_valid(map_valid),
+        .chamber_mask(chamber_mask)
     );
 
     map_access u_map_access (
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -120,7 +120,7 @@
     assign register_address_valid = address_high_zero
         && (held_address[7:5] == 3'd0)
         && (held_address[3:2] == 2'd0)
-        && (held_address[4] || !held_address[1]);
+        && (held_address[4] || !(held_address[1] && held_address[0]));
     assign address_valid = frame_command[1] || register_address_valid;
 
     // handshake synchronisers
