--- a/tb/correlator_tb.sv
+++ b/tb/correlator_tb.sv
@@ -129,6 +129,11 @@
     logic [15:0] write_address = '0;
     logic [31:0] write_data = '0;
 
+    // A write whose acceptance the bench has pinned lands in every history
+    // before the model step of cycle write_landing, and at no other boundary.
+    int write_landing = -1;
+    int next_write_landing = -1;
+
     function automatic void open_write(logic [15:0] address, logic [31:0] data);
         if (write_pending)
             fail($sformatf("bench sent register write %h while the one to %h was unresolved", address, write_address));
@@ -139,6 +144,10 @@
         write_deadline = -1;
         write_address = address;
         write_data = data;
+        write_landing = next_write_landing;
+        next_write_landing = -1;
+        if (write_landing >= 0 && write_landing <= bx_cycle)
+            fail($sformatf("bench pinned register write %h to cycle %0d, which has passed", address, write_landing));
         foreach (histories[index])
             histories[index].applied = 0;
     endfunction
@@ -161,6 +170,7 @@
         histories = kept;
         write_pending = 0;
         write_branching = 0;
+        write_landing = -1;
     endfunction
 
     function automatic void dedupe();
@@ -279,6 +289,10 @@
     int markers_checked = 0;
     logic [31:0] expected_word [4][int];
     int expected_left = 0;
+    longint chamber_lcts [4] = '{0, 0, 0, 0};
+
+    // words that must carry an LCT (1) or be zero (0), by cycle
+    bit expected_present [4][int];
 
     // anode bookkeeping for the delay and swap cases
     bit track_anodes = 0;
@@ -427,11 +441,21 @@
                 expected_left--;
             end else if (model_paused && word[chamber] !== 32'h0)
                 fail($sformatf("cycle %0d lct%0d_data %h, expected zero", bx_cycle, chamber, word[chamber]));
+        for (int chamber = 0; chamber < 4; chamber++)
+            if (expected_present[chamber].exists(bx_cycle)) begin
+                if (expected_present[chamber][bx_cycle] ? word[chamber][31] !== 1'b1 : word[chamber] !== 32'h0)
+                    fail($sformatf("cycle %0d lct%0d_data %h, expected %s", bx_cycle, chamber, word[chamber],
+                                   expected_present[chamber][bx_cycle] ? "an LCT" : "zero"));
+                expected_present[chamber].delete(bx_cycle);
+                expected_left--;
+            end
 
         // throughput and marker latency
         for (int chamber = 0; chamber < 4; chamber++) begin
-            if (counting && word[chamber][31])
+            if (counting && word[chamber][31]) begin
                 lct_count++;
+                chamber_lcts[chamber]++;
+            end
             if (word[chamber][31] && word[chamber][10:7] == 4'hf && marker_cycles[chamber].size() > 0) begin
                 int latency;
                 latency = bx_cycle - marker_cycles[chamber][0];
@@ -576,7 +600,18 @@
             write_branching = 0;
             write_saw_reset = 1;
         end
-        if (write_pending && write_branching)
+        if (write_pending && write_branching && write_landing >= 0) begin
+            if (bx_cycle == write_landing) begin
+                foreach (histories[index]) begin
+                    if (!histories[index].boundary_ahead(entry.rst_n, entry.bx0))
+                        fail($sformatf("bench pinned register write %h to cycle %0d, which starts no BX",
+                                       write_address, bx_cycle));
+                    histories[index].write_register(write_address, write_data);
+                    histories[index].applied = 1;
+                end
+                write_branching = 0;
+            end
+        end else if (write_pending && write_branching)
             foreach (histories[index])
                 if (!histories[index].applied && histories[index].boundary_ahead(entry.rst_n, entry.bx0)) begin
                     correlator_model branch;
@@ -622,6 +657,9 @@
     logic [7:0] collect_status [$];
     logic [31:0] collect_result [$];
     int ring_frames_checked = 0;
+
+    // ring outputs that a directed case gives by hand, by cycle
+    logic [8:0] ring_expected [int];
     logic [31:0] result_register = '0;
 
     task automatic check_ring_output(int output_cycle);
@@ -668,6 +706,13 @@
 
         // outputs of this cycle
         ring_output[ring_cycle] = {ring_strobe_out, ring_data_out};
+        if (ring_expected.exists(ring_cycle)) begin
+            if ({ring_strobe_out, ring_data_out} !== ring_expected[ring_cycle])
+                fail($sformatf("ring cycle %0d: strobe %b data %h forwarded, expected strobe %b data %h", ring_cycle,
+                               ring_strobe_out, ring_data_out, ring_expected[ring_cycle][8],
+                               ring_expected[ring_cycle][7:0]));
+            ring_expected.delete(ring_cycle);
+        end
 
         // inputs of this cycle
         if (ring_queue.size() > 0)
@@ -1142,6 +1187,131 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Register writes at a known BX boundary
+
+    // chambers whose unmasked events always give two LCTs, where the mask
+    // boundary is also checked without the model
+    logic [3:0] mask_checked = 4'h0;
+
+    task automatic pulse_clk_bx();
+        clk_bx_pulses = 1;
+        @(negedge clk_bx);
+        #1;
+    endtask
+
+    // Stops clk_bx so that the cycle its next edge closes is in the given phase
+    task automatic hold_clk_bx(bit phase_a);
+        if (!clk_bx_stopped) begin
+            @(negedge clk_bx);
+            #1;
+            clk_bx_stopped = 1;
+        end
+        while (!tb_aligned || tb_last_phase_a != phase_a)
+            pulse_clk_bx();
+    endtask
+
+    // Table of the mask boundary: BX n - 1 leaves in cycles 9 and 10 under
+    // the old mask, BX n in cycles 11 and 12 under the new one
+    task automatic expect_mask_edge(int execution, logic [3:0] old_mask, logic [3:0] new_mask);
+        for (int chamber = 0; chamber < 4; chamber++)
+            if (mask_checked[chamber] && old_mask[chamber] != new_mask[chamber])
+                for (int offset = LCT0_CYCLE - 2; offset <= LCT1_CYCLE; offset++) begin
+                    expected_present[chamber][execution + offset] =
+                        offset < LCT0_CYCLE ? !old_mask[chamber] : !new_mask[chamber];
+                    expected_left++;
+                end
+    endtask
+
+    // Sends a register write while clk_bx stands still and leaves it
+    // stopped. The request is high before the next edge, and two
+    // synchroniser flops later the third edge accepts it. Accepted in phase
+    // A it executes in the following phase B cycle, accepted in phase B in
+    // the phase B cycle of the next BX.
+    task automatic send_pinned(logic [15:0] address, logic [31:0] data, bit phase_a, output int execution);
+        int accepted;
+        hold_clk_bx(phase_a);
+        accepted = bx_cycle + 1;
+        execution = accepted + (phase_a ? 1 : 2);
+        next_write_landing = execution + 1;
+        if (address == MASK_ADDRESS)
+            expect_mask_edge(execution, model_register(MASK_ADDRESS), data[3:0]);
+        send_frame(8'd1, REGISTER_WRITE, address, data);
+        commands_sent++;
+        repeat (6)
+            @(posedge ring_clk);
+    endtask
+
+    task automatic finish_pinned(logic [15:0] address, logic [7:0] status, logic [31:0] result);
+        check_result(REGISTER_WRITE, status, result);
+        expect_status(status, STATUS_DONE, $sformatf("register write %h at a known boundary", address));
+        finish_write(status);
+    endtask
+
+    task automatic pinned_write(logic [15:0] address, logic [31:0] data, bit phase_a);
+        logic [7:0] status;
+        logic [31:0] result;
+        int execution;
+        send_pinned(address, data, phase_a, execution);
+        clk_bx_stopped = 0;
+        poll(status, result);
+        finish_pinned(address, status, result);
+        $display("register write %h <= %h accepted in phase %s, executed in cycle %0d", address, data,
+                 phase_a ? "A" : "B", execution);
+    endtask
+
+    // Two register writes as close together as the handshake allows. clk_bx
+    // gives single edges until the first has finished, then the second is
+    // sent with the clock still stopped.
+    task automatic pinned_pair(logic [15:0] first_address, logic [31:0] first_data, bit first_phase_a,
+                               logic [15:0] second_address, logic [31:0] second_data, bit second_phase_a);
+        logic [7:0] status;
+        logic [31:0] result;
+        int execution [2];
+        send_pinned(first_address, first_data, first_phase_a, execution[0]);
+        for (int edges = 0; ; edges++) begin
+            pulse_clk_bx();
+            repeat (2)
+                @(posedge ring_clk);
+            collect(status, result);
+            if (!status[1])
+                break;
+            if (edges > 60)
+                fail("register write still busy after 60 clk_bx edges");
+        end
+        finish_pinned(first_address, status, result);
+        send_pinned(second_address, second_data, second_phase_a, execution[1]);
+        clk_bx_stopped = 0;
+        poll(status, result);
+        finish_pinned(second_address, status, result);
+        $display("register writes %h <= %h and %h <= %h executed in cycles %0d and %0d", first_address, first_data,
+                 second_address, second_data, execution[0], execution[1]);
+    endtask
+
+    task automatic wait_expected();
+        for (int waited = 0; expected_left > 0; waited++) begin
+            if (waited > 4 * LCT1_CYCLE)
+                fail("expected LCT words were not all checked");
+            @(posedge clk_bx);
+        end
+    endtask
+
+    task automatic clear_counts();
+        lct_count = 0;
+        count_cycles = 0;
+        for (int chamber = 0; chamber < 4; chamber++)
+            chamber_lcts[chamber] = 0;
+    endtask
+
+    // Silent chambers gave no LCT while counting, the others some
+    task automatic check_counts(logic [3:0] silent, string what);
+        for (int chamber = 0; chamber < 4; chamber++)
+            if (silent[chamber] && chamber_lcts[chamber] != 0)
+                fail($sformatf("%s: %0d LCTs on masked chamber %0d", what, chamber_lcts[chamber], chamber));
+            else if (!silent[chamber] && chamber_lcts[chamber] == 0)
+                fail($sformatf("%s: no LCT on chamber %0d", what, chamber));
+    endtask
+
+    // ------------------------------------------------------------------
     // Runs
 
     task automatic run_workload();
@@ -1805,7 +1975,7 @@
             logic [7:0] codes [4];
             logic [15:0] addresses [10];
             codes = '{8'h00, 8'h06, 8'h7f, 8'hff};
-            addresses = '{16'h0002, 16'h000f, 16'h0014, 16'h0020, 16'h0031, 16'h0050, 16'h0090, 16'h00f0, 16'h0100,
+            addresses = '{16'h0003, 16'h000f, 16'h0014, 16'h0020, 16'h0031, 16'h0050, 16'h0090, 16'h00f0, 16'h0100,
                           16'h8010};
             foreach (codes[index]) begin
                 ring_command(codes[index], DELAY_ADDRESS, 32'h5, status, result);
@@ -1818,6 +1988,14 @@
                 ring_command(REGISTER_READ, addresses[index], 32'h0, status, result);
                 expect_status(status, STATUS_ERROR | STATUS_DONE, $sformatf("read of register %h", addresses[index]));
             end
+
+            // from release 1.1 address 0x0002 is MASK
+            register_write(MASK_ADDRESS, 32'h5, status);
+            expect_status(status, STATUS_DONE, "write to MASK");
+            check_config(MASK_ADDRESS, 32'h5, "MASK after a write of 5");
+            check_config(DELAY_ADDRESS, 32'h1, "delay after a MASK write");
+            write_config(MASK_ADDRESS, 32'h0);
+            check_config(MASK_ADDRESS, 32'h0, "MASK after a write of 0");
         end
         check_config(STATUS_ADDRESS, model_register(STATUS_ADDRESS), "status after refused commands");
         end_case();
@@ -1997,6 +2175,408 @@
         run_latency_probe();
     endtask
 
+    task automatic run_mask();
+        logic [31:0] status_value;
+        bring_up(12, MAP_WIDE);
+        strip_low = 40;
+        strip_high = 150;
+
+        begin_case("mask_read_back");
+        check_config(MASK_ADDRESS, 32'h0, "MASK after reset");
+        half_percent = 80;
+        candidate_percent = 70;
+        set_traffic(TRAFFIC_RANDOM);
+        write_config(MASK_ADDRESS, 32'hffff_ffff);
+        check_config(MASK_ADDRESS, 32'h0000_000f, "MASK written with all ones");
+        write_config(MASK_ADDRESS, 32'hffff_fff0);
+        check_config(MASK_ADDRESS, 32'h0, "MASK written with its bits 3:0 clear");
+        for (int chamber = 0; chamber < 4; chamber++) begin
+            write_config(MASK_ADDRESS, 32'(1 << chamber));
+            check_config(MASK_ADDRESS, 32'(1 << chamber), "MASK with one bit set");
+        end
+        write_config(MASK_ADDRESS, 32'h0);
+        check_config(SWAP_ADDRESS, 32'h0, "SWAP reads as 0 next to MASK");
+        end_case();
+
+        // every chamber masked and unmasked by a write accepted in each phase
+        begin_case("mask_boundary_in_both_phases");
+        for (int chamber = 0; chamber < 4; chamber++)
+            set_delay(chamber, 2 * chamber + 1);
+        set_traffic(TRAFFIC_FULL);
+        mask_checked = 4'hf;
+        wait_cycles(40);
+        for (int phase = 0; phase < 2; phase++)
+            for (int chamber = 0; chamber < 4; chamber++) begin
+                pinned_write(MASK_ADDRESS, 32'(1 << chamber), phase == 0);
+                wait_cycles(10);
+                pinned_write(MASK_ADDRESS, 32'h0, phase == 0);
+                wait_cycles(10);
+            end
+
+        // several bits at one boundary, some set and some cleared
+        pinned_write(MASK_ADDRESS, 32'h5, 1);
+        pinned_write(MASK_ADDRESS, 32'ha, 0);
+        pinned_write(MASK_ADDRESS, 32'hf, 1);
+        pinned_write(MASK_ADDRESS, 32'h6, 0);
+        pinned_write(MASK_ADDRESS, 32'h0, 1);
+        wait_expected();
+        mask_checked = 4'h0;
+        end_case();
+
+        begin_case("unmasked_chambers_while_one_is_masked");
+        half_percent = 90;
+        candidate_percent = 70;
+        accelerator_percent = 20;
+        set_traffic(TRAFFIC_RANDOM);
+        for (int chamber = 0; chamber < 4; chamber++) begin
+            write_config(MASK_ADDRESS, 32'(1 << chamber));
+            wait_cycles(20);
+            clear_counts();
+            counting = 1;
+            wait_cycles(400);
+            counting = 0;
+            check_counts(4'(1 << chamber), "one chamber masked");
+        end
+        write_config(MASK_ADDRESS, 32'h9);
+        wait_cycles(20);
+        clear_counts();
+        counting = 1;
+        wait_cycles(400);
+        counting = 0;
+        check_counts(4'h9, "chambers 0 and 3 masked");
+        write_config(MASK_ADDRESS, 32'h0);
+        accelerator_percent = 10;
+        end_case();
+
+        // Chamber 0 has a wide map in both banks and carries the mask
+        // boundary. The other chambers get ranges in one section per bank, so
+        // that their LCTs show which bank each anode was looked up in.
+        begin_case("mask_next_to_bank_swap");
+        load_map(4'he, MAP_SECTION_OF_BANK);
+        write_config(SWAP_ADDRESS, 32'he);
+        load_map(4'h1, MAP_WIDE);
+        load_map(4'he, MAP_SECTION_OF_BANK);
+        strip_high = 100;
+        set_traffic(TRAFFIC_FULL);
+        mask_checked = 4'h1;
+        wait_cycles(40);
+        pinned_pair(MASK_ADDRESS, 32'h3, 1, SWAP_ADDRESS, 32'hf, 0);
+        wait_cycles(40);
+        pinned_pair(SWAP_ADDRESS, 32'hf, 1, MASK_ADDRESS, 32'h0, 1);
+        wait_cycles(40);
+        pinned_pair(MASK_ADDRESS, 32'h1, 0, SWAP_ADDRESS, 32'hf, 1);
+        wait_cycles(40);
+        pinned_pair(SWAP_ADDRESS, 32'hf, 0, MASK_ADDRESS, 32'h0, 0);
+        wait_expected();
+        wait_cycles(40);
+        strip_high = 150;
+        end_case();
+
+        begin_case("mask_next_to_delay_load");
+        load_map(4'hf, MAP_WIDE);
+        write_config(SWAP_ADDRESS, 32'hf);
+        mask_checked = 4'hf;
+        wait_cycles(40);
+        pinned_pair(MASK_ADDRESS, 32'h2, 1, DELAY_ADDRESS + 16'd1, 32'd0, 0);
+        wait_cycles(40);
+        pinned_pair(DELAY_ADDRESS + 16'd2, 32'd6, 0, MASK_ADDRESS, 32'h4, 1);
+        wait_cycles(40);
+        pinned_pair(MASK_ADDRESS, 32'h0, 0, DELAY_ADDRESS + 16'd2, 32'd3, 1);
+        wait_cycles(40);
+        pinned_pair(DELAY_ADDRESS, 32'd7, 1, MASK_ADDRESS, 32'h1, 0);
+        wait_cycles(40);
+        pinned_write(MASK_ADDRESS, 32'h0, 0);
+        wait_expected();
+        mask_checked = 4'h0;
+        end_case();
+
+        // A MASK write leaves a sticky phase_error set, even with data bit 1
+        // set, and no other register write moves MASK.
+        begin_case("mask_and_other_registers");
+        write_config(MASK_ADDRESS, 32'h6);
+        bx0_request = BX0_PHASE_B;
+        while (bx0_request != BX0_NONE)
+            @(posedge clk_bx);
+        wait_cycles(40);
+        status_value = model_register(STATUS_ADDRESS);
+        if (!status_value[1])
+            fail("bench: no phase error after a BX0 in phase B");
+        check_config(STATUS_ADDRESS, status_value, "status after a BX0 in phase B");
+        write_config(MASK_ADDRESS, 32'hffff_fff3);
+        check_config(STATUS_ADDRESS, status_value, "status after a MASK write");
+        check_config(MASK_ADDRESS, 32'h3, "MASK written with upper bits set");
+        write_config(STATUS_ADDRESS, 32'hffff_fffd);
+        check_config(STATUS_ADDRESS, status_value, "status after a write with phase_error's bit clear");
+        check_config(MASK_ADDRESS, 32'h3, "MASK after a STATUS write");
+        write_config(STATUS_ADDRESS, 32'hffff_ffff);
+        check_config(STATUS_ADDRESS, status_value & ~32'h2, "status after phase_error was cleared");
+        check_config(MASK_ADDRESS, 32'h3, "MASK after phase_error was cleared");
+        load_map(4'hf, MAP_WIDE);
+        write_config(SWAP_ADDRESS, 32'hf);
+        check_config(MASK_ADDRESS, 32'h3, "MASK after a swap");
+        write_config(SWAP_ADDRESS, 32'h0);
+        check_config(MASK_ADDRESS, 32'h3, "MASK after a SWAP write of 0");
+        for (int chamber = 0; chamber < 4; chamber++) begin
+            set_delay(chamber, 32'hffff_fffc | 32'(chamber));
+            check_config(MASK_ADDRESS, 32'h3, "MASK after a DELAY write");
+            check_config(DELAY_ADDRESS + 16'(chamber), 32'(4 + chamber), "DELAY next to MASK");
+        end
+        check_config(STATUS_ADDRESS, model_register(STATUS_ADDRESS), "status at the end");
+        write_config(MASK_ADDRESS, 32'h0);
+        set_traffic(TRAFFIC_IDLE);
+        end_case();
+        run_latency_probe();
+    endtask
+
+    task automatic run_mask_reset();
+        logic [7:0] status;
+        logic [31:0] result;
+        bring_up(12, MAP_WIDE);
+        strip_low = 40;
+        strip_high = 150;
+        for (int chamber = 0; chamber < 4; chamber++)
+            set_delay(chamber, chamber + 1);
+        set_traffic(TRAFFIC_FULL);
+
+        begin_case("ring_rst_n_keeps_mask");
+        write_config(MASK_ADDRESS, 32'h4);
+        wait_cycles(40);
+        clear_counts();
+        counting = 1;
+        repeat (30)
+            ring_push(0, 0, 8'h00);
+        ring_drain();
+        collect(status, result);
+        expect_status(status, 8'h00, "collect after ring_rst_n");
+        check_result(COLLECT, status, result);
+        check_config(MASK_ADDRESS, 32'h4, "MASK after ring_rst_n");
+        wait_cycles(100);
+        counting = 0;
+        check_counts(4'h4, "after ring_rst_n");
+        end_case();
+
+        // A MASK write whose hop byte comes in the last cycle of ring_rst_n.
+        // That byte is dropped, so the other seven leave unchanged as a short
+        // run, two cycles after each arrives, and the next node discards it.
+        begin_case("hop_byte_in_last_ring_rst_n_cycle");
+        for (int hop = 1; hop <= 3; hop++)
+            for (int length = 1; length <= 3; length++) begin
+                logic [7:0] bytes [8];
+                int hop_cycle;
+                bytes = '{8'(hop), REGISTER_WRITE, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h0b};
+                ring_drain();
+                repeat (4)
+                    @(posedge ring_clk);
+                hop_cycle = ring_cycle + ring_queue.size() + length - 1;
+                repeat (length - 1)
+                    ring_push(0, 0, 8'h00);
+                ring_push(0, 1, bytes[0]);
+                for (int index = 1; index < 8; index++)
+                    ring_push(1, 1, bytes[index]);
+                ring_push(1, 0, 8'h00);
+                for (int cycle = hop_cycle - length + 1; cycle <= hop_cycle + 10; cycle++)
+                    if (cycle >= hop_cycle + 3 && cycle <= hop_cycle + 9)
+                        ring_expected[cycle] = {1'b1, bytes[cycle - hop_cycle - 2]};
+                    else
+                        ring_expected[cycle] = 9'h000;
+                ring_drain();
+                while (ring_expected.size() > 0)
+                    @(posedge ring_clk);
+                collect(status, result);
+                expect_status(status, 8'h00, $sformatf("collect after a hop byte %0d in ring_rst_n", hop));
+                check_result(COLLECT, status, result);
+                check_config(MASK_ADDRESS, 32'h4, $sformatf("MASK after a hop byte %0d in the last of %0d ring_rst_n cycles",
+                                                             hop, length));
+            end
+        end_case();
+
+        // the MASK write in the first ring cycle after ring_rst_n always runs
+        begin_case("mask_write_around_ring_rst_n");
+        for (int offset = 0; offset < 6; offset++) begin
+            logic [31:0] first;
+            logic [31:0] second;
+            first = 32'(4'hf ^ (1 << (offset % 4)));
+            second = 32'(1 << ((offset + 1) % 4));
+            push_frame_bytes(8'd1, REGISTER_WRITE, MASK_ADDRESS, first, 0);
+            repeat (offset)
+                ring_push(1, 0, 8'h00);
+            ring_push(0, 0, 8'h00);
+            ring_push(0, 0, 8'h00);
+            push_frame_bytes(8'd1, REGISTER_WRITE, MASK_ADDRESS, second, 1);
+            ring_drain();
+            poll(status, result);
+            check_result(REGISTER_WRITE, status, result);
+            expect_status(status, STATUS_DONE, "MASK write in the first ring cycle after ring_rst_n");
+            finish_write(status);
+            check_config(MASK_ADDRESS, second, "MASK written right after ring_rst_n");
+            wait_cycles(40);
+        end
+        end_case();
+
+        begin_case("rst_n_clears_mask");
+        write_config(MASK_ADDRESS, 32'h9);
+        wait_cycles(40);
+        rst_cycles_left = 3;
+        bx0_request = BX0_AFTER_RESET;
+        while (rst_cycles_left > 0 || !previous_rst_n)
+            @(posedge clk_bx);
+        clear_counts();
+        counting = 1;
+        wait_cycles(60);
+        check_config(MASK_ADDRESS, 32'h0, "MASK after rst_n");
+        check_config(STATUS_ADDRESS, 32'h0000_0001, "status after rst_n");
+        wait_cycles(100);
+        counting = 0;
+        if (lct_count != 0)
+            fail($sformatf("%0d LCT words after rst_n, before a map was swapped in", lct_count));
+        load_map(4'hf, MAP_WIDE);
+        write_config(SWAP_ADDRESS, 32'hf);
+        clear_counts();
+        counting = 1;
+        wait_cycles(200);
+        counting = 0;
+        check_counts(4'h0, "after rst_n and a map reload");
+        end_case();
+
+        // rst_n at several points of a MASK write
+        begin_case("rst_n_during_mask_write");
+        for (int offset = 0; offset < 12; offset++) begin
+            push_frame_bytes(8'd1, REGISTER_WRITE, MASK_ADDRESS, 32'(offset % 15 + 1), 1);
+            repeat (offset + 2)
+                @(posedge ring_clk);
+            rst_cycles_left = 2;
+            bx0_request = BX0_AFTER_RESET;
+            ring_drain();
+            poll(status, result);
+            check_result(REGISTER_WRITE, status, result);
+            if (status != STATUS_DONE && status != STATUS_ERROR && status != (STATUS_ERROR | STATUS_DONE))
+                fail($sformatf("MASK write cut by rst_n ended with status %h", status));
+            finish_write(status);
+            wait_cycles(8);
+            read_config(MASK_ADDRESS, result);
+            $display("rst_n %0d ring cycles into a MASK write: status %h, MASK %h", offset + 2, status, result);
+        end
+        end_case();
+
+        // a MASK write sent in the first ring cycles after rst_n ends
+        begin_case("mask_write_after_rst_n");
+        for (int offset = 0; offset < 8; offset++) begin
+            rst_cycles_left = 3;
+            bx0_request = BX0_AFTER_RESET;
+            while (rst_cycles_left > 0 || !previous_rst_n)
+                @(posedge clk_bx);
+            @(posedge ring_clk);
+            repeat (offset)
+                @(posedge ring_clk);
+            register_write(MASK_ADDRESS, 32'(offset % 15 + 1), status);
+            if (status != STATUS_DONE && status != STATUS_ERROR && status != (STATUS_ERROR | STATUS_DONE))
+                fail($sformatf("MASK write after rst_n ended with status %h", status));
+            read_config(MASK_ADDRESS, result);
+            $display("MASK write %0d ring cycles after rst_n: status %h, MASK %h", offset, status, result);
+            if (status == STATUS_DONE && result != 32'(offset % 15 + 1))
+                fail("MASK write after rst_n reported done but MASK was not written");
+        end
+        end_case();
+
+        begin_case("mask_after_reload");
+        write_config(MASK_ADDRESS, 32'ha);
+        load_map(4'hf, MAP_WIDE);
+        write_config(SWAP_ADDRESS, 32'hf);
+        clear_counts();
+        counting = 1;
+        wait_cycles(200);
+        counting = 0;
+        check_counts(4'ha, "chambers 1 and 3 masked after a reload");
+        write_config(MASK_ADDRESS, 32'h0);
+        set_traffic(TRAFFIC_IDLE);
+        end_case();
+        run_latency_probe();
+    endtask
+
+    // The saturated workload of release 1.0 with one chamber masked
+    task automatic run_mask_workload();
+        real per_bx;
+        int masked;
+        bring_up(32, MAP_WIDE);
+        begin_case("mask_workload_setup");
+        for (int chamber = 0; chamber < 4; chamber++)
+            set_delay(chamber, $urandom_range(7));
+        masked = $urandom_range(3);
+        write_config(MASK_ADDRESS, 32'(1 << masked));
+        end_case();
+
+        begin_case("mask_workload_saturated");
+        strip_low = 40;
+        strip_high = 150;
+        accelerator_percent = 10;
+        bx0_period = 512;
+        bx0_next_periodic = absolute_bx + 100;
+        set_traffic(TRAFFIC_FULL);
+        wait_cycles(40);
+        clear_counts();
+        counting = 1;
+        for (int step = 0; step < 4000 / 128; step++) begin
+            wait_cycles(127);
+            marker_request = 1;
+            wait_cycles(1);
+        end
+        counting = 0;
+        set_traffic(TRAFFIC_IDLE);
+        bx0_period = 0;
+        wait_cycles(40);
+        per_bx = real'(lct_count) / (real'(count_cycles) / 2.0);
+        $display("%0d LCT words in %0d cycles of saturated traffic with chamber %0d masked, %0d markers checked",
+                 lct_count, count_cycles, masked, markers_checked);
+        check_counts(4'(1 << masked), "saturated traffic");
+        if (markers_checked < 3 * 25)
+            fail("too few markers came back");
+        if (per_bx < 6.0)
+            fail($sformatf("only %0.3f LCTs per BX under saturated traffic with one chamber masked", per_bx));
+        $display("FIGURE masked_lcts_per_bx %0.2f", per_bx);
+        $display("FIGURE masked_latency_cycles %0d", worst_latency);
+        write_config(MASK_ADDRESS, 32'h0);
+        marker_cycles[masked].delete();
+        end_case();
+        run_latency_probe();
+    endtask
+
+    // Registers that rst_n clears, read over the ring before any write
+    task automatic check_cleared(string what);
+        logic [15:0] addresses [6];
+        logic [7:0] status;
+        logic [31:0] value;
+        addresses = '{STATUS_ADDRESS, MASK_ADDRESS, DELAY_ADDRESS, DELAY_ADDRESS + 16'd1, DELAY_ADDRESS + 16'd2,
+                      DELAY_ADDRESS + 16'd3};
+        foreach (addresses[index]) begin
+            ring_command(REGISTER_READ, addresses[index], 32'h0, status, value);
+            expect_status(status, STATUS_DONE, $sformatf("register read %h %s", addresses[index], what));
+            if (value !== 32'h0)
+                fail($sformatf("register %h reads %h %s, expected its rst_n value 0", addresses[index], value, what));
+            filter_read(addresses[index], value);
+        end
+    endtask
+
+    // Power-up with ring_rst_n high. rst_n is low for two cycles and
+    // ring_rst_n for two ring_clk cycles about a microsecond later, with no
+    // frame in between. The run that starts this way is given random
+    // initial values, so the ring node may hold a request from power-up,
+    // which must never run.
+    task automatic power_up();
+        bx_input_t entry;
+        ring_rst_n = 1;
+        entry = '0;
+        bx_queue.push_back(entry);
+        wait_cycles(80);
+        ring_push(0, 0, 8'h00);
+        ring_push(0, 0, 8'h00);
+        ring_drain();
+        repeat (2)
+            @(posedge ring_clk);
+        begin_case("power_up_rst_n_then_ring_rst_n");
+        check_cleared("after power-up");
+        end_case();
+    endtask
+
     // ------------------------------------------------------------------
     // Start-up and run selection
 
@@ -2007,13 +2587,17 @@
         histories.push_back(first_model);
         void'($value$plusargs("test=%s", test_name));
 
-        // both resets from the first cycle
-        entry = '0;
-        repeat (4)
-            bx_queue.push_back(entry);
-        repeat (3)
-            ring_push(0, 0, 8'h00);
-        wait_cycles(6);
+        // both resets from the first cycle, except in the power-up run
+        if (test_name == "mask_reset")
+            power_up();
+        else begin
+            entry = '0;
+            repeat (4)
+                bx_queue.push_back(entry);
+            repeat (3)
+                ring_push(0, 0, 8'h00);
+            wait_cycles(6);
+        end
 
         case (test_name)
             "workload": run_workload();
@@ -2025,6 +2609,9 @@
             "phase": run_phase();
             "ring": run_ring();
             "test_mode": run_test_mode();
+            "mask": run_mask();
+            "mask_reset": run_mask_reset();
+            "mask_workload": run_mask_workload();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
 
