--- a/model/correlator_model.sv
+++ b/model/correlator_model.sv
@@ -11,6 +11,7 @@
     // register addresses
     localparam logic [15:0] STATUS_ADDRESS = 16'h0000;
     localparam logic [15:0] SWAP_ADDRESS = 16'h0001;
+    localparam logic [15:0] MASK_ADDRESS = 16'h0002;
     localparam logic [15:0] DELAY_ADDRESS = 16'h0010;
 
     // ring commands
@@ -26,7 +27,7 @@
     localparam logic [7:0] STATUS_ERROR = 8'h04;
 
     function automatic bit is_config_register(logic [15:0] address);
-        return address == STATUS_ADDRESS || address == SWAP_ADDRESS
+        return address == STATUS_ADDRESS || address == SWAP_ADDRESS || address == MASK_ADDRESS
             || (address >= DELAY_ADDRESS && address < DELAY_ADDRESS + CHAMBERS);
     endfunction
 
@@ -66,11 +67,19 @@
         logic [2:0] delay [CHAMBERS];
         bit bank [CHAMBERS];
         bit map_valid [CHAMBERS];
+        logic [CHAMBERS-1:0] mask;
         logic [21:0] anode_history [CHAMBERS][DELAY_ENTRIES];
         bit window_clear [CHAMBERS];
         window_t window [CHAMBERS];
         logic [31:0] future [LCT1_CYCLE+1][CHAMBERS];
 
+        // Results of the latest event, as formed with and without its
+        // cathodes. A MASK write at the boundary that ends its BX decides
+        // which of the two leaves.
+        bit event_formed;
+        logic [63:0] open_result [CHAMBERS];
+        logic [63:0] masked_result [CHAMBERS];
+
         // bench bookkeeping
         bit applied;
         bit unknown_range;
@@ -99,10 +108,14 @@
             other.delay = delay;
             other.bank = bank;
             other.map_valid = map_valid;
+            other.mask = mask;
             other.anode_history = anode_history;
             other.window_clear = window_clear;
             other.window = window;
             other.future = future;
+            other.event_formed = event_formed;
+            other.open_result = open_result;
+            other.masked_result = masked_result;
             other.applied = applied;
             other.unknown_range = unknown_range;
             other.unknown_chamber = unknown_chamber;
@@ -112,13 +125,15 @@
 
         function bit same_state(correlator_model other);
             if (aligned != other.aligned || last_phase_a != other.last_phase_a || bx != other.bx
-                || phase_error != other.phase_error)
+                || phase_error != other.phase_error || mask != other.mask || event_formed != other.event_formed)
                 return 0;
             for (int chamber = 0; chamber < CHAMBERS; chamber++) begin
                 if (delay[chamber] != other.delay[chamber] || bank[chamber] != other.bank[chamber]
                     || map_valid[chamber] != other.map_valid[chamber]
                     || window_clear[chamber] != other.window_clear[chamber]
-                    || window[chamber] != other.window[chamber])
+                    || window[chamber] != other.window[chamber]
+                    || open_result[chamber] != other.open_result[chamber]
+                    || masked_result[chamber] != other.masked_result[chamber])
                     return 0;
                 for (int entry = 0; entry < DELAY_ENTRIES; entry++)
                     if (anode_history[chamber][entry] != other.anode_history[chamber][entry])
@@ -133,7 +148,7 @@
         // Cheap signature, so that only likely duplicates are compared in full
         function int signature();
             int value;
-            value = {19'b0, aligned, last_phase_a, bx} ^ (phase_error << 14);
+            value = {19'b0, aligned, last_phase_a, bx} ^ (phase_error << 14) ^ (int'(mask) << 15);
             for (int chamber = 0; chamber < CHAMBERS; chamber++) begin
                 value = value * 31 + int'(delay[chamber]) + (bank[chamber] << 3) + (map_valid[chamber] << 4);
                 value = value * 31 + int'(anode_history[chamber][0]);
@@ -150,7 +165,11 @@
             last_phase_a = 0;
             bx = '0;
             phase_error = 0;
+            mask = '0;
+            event_formed = 0;
             for (int chamber = 0; chamber < CHAMBERS; chamber++) begin
+                open_result[chamber] = '0;
+                masked_result[chamber] = '0;
                 delay[chamber] = '0;
                 bank[chamber] = 0;
                 map_valid[chamber] = 0;
@@ -199,6 +218,10 @@
             end
             if (address == SWAP_ADDRESS)
                 return 1;
+            if (address == MASK_ADDRESS) begin
+                value[CHAMBERS-1:0] = mask;
+                return 1;
+            end
             if (address >= DELAY_ADDRESS && address < DELAY_ADDRESS + CHAMBERS) begin
                 value[2:0] = delay[address - DELAY_ADDRESS];
                 return 1;
@@ -217,12 +240,27 @@
                         bank[chamber] = !bank[chamber];
                         map_valid[chamber] = 1;
                     end
+            end else if (address == MASK_ADDRESS) begin
+                // the event whose cathode half came just before this boundary
+                // already leaves under the new mask
+                mask = data[CHAMBERS-1:0];
+                if (event_formed)
+                    for (int chamber = 0; chamber < CHAMBERS; chamber++)
+                        deliver(chamber, LCT0_CYCLE - 1);
             end else if (address >= DELAY_ADDRESS && address < DELAY_ADDRESS + CHAMBERS) begin
                 delay[address - DELAY_ADDRESS] = data[2:0];
                 clear_delay_line(address - DELAY_ADDRESS);
             end
         endfunction
 
+        // LCT words of the latest event, LCT0 at the given offset
+        function void deliver(int chamber, int offset);
+            logic [63:0] result;
+            result = mask[chamber] ? masked_result[chamber] : open_result[chamber];
+            future[offset][chamber] = result[31:0];
+            future[offset + 1][chamber] = result[63:32];
+        endfunction
+
         function logic [31:0] lookup(int chamber, logic [10:0] anode);
             int address;
             address = {bank[chamber], anode[6:0]};
@@ -250,8 +288,9 @@
         function void step(bit rst_n, bit bx0, logic [CHAMBERS-1:0] valid, logic [CHAMBERS-1:0][35:0] data);
             bit phase_a;
             logic [135:0] event_data;
-            logic [63:0] result;
+            logic [135:0] masked_event;
 
+            event_formed = 0;
             if (!rst_n) begin
                 reset_state();
                 blank_outputs();
@@ -295,13 +334,17 @@
                     anode_history[chamber][0] = valid[chamber] ? data[chamber][21:0] : '0;
                 end else begin
                     event_data = event_word(chamber, valid[chamber] ? data[chamber] : '0);
+                    masked_event = event_data;
+                    masked_event[17] = 1'b0;
+                    masked_event[35] = 1'b0;
                     window[chamber] = window_shift(window[chamber], event_data);
-                    result = event_result(window[chamber], event_data);
+                    open_result[chamber] = event_result(window[chamber], event_data);
+                    masked_result[chamber] = event_result(window[chamber], masked_event);
                     window_clear[chamber] = 0;
-                    future[LCT0_CYCLE][chamber] = result[31:0];
-                    future[LCT1_CYCLE][chamber] = result[63:32];
+                    deliver(chamber, LCT0_CYCLE);
                 end
             end
+            event_formed = !phase_a;
             last_phase_a = phase_a;
             shift();
         endfunction
