// Four-state reset check of the correlator top level
`timescale 1ns / 1ps

module correlator_fourstate_tb;

    localparam realtime BX_PERIOD = 12.475;
    localparam realtime RING_PERIOD = 50.0;
    localparam int CYCLES = 1600;
    localparam int PHASE_A_BX0_CYCLE = 900;
    localparam int REALIGN_CYCLE = 1401;

    logic             clk_bx = 1'b0;
    logic             rst_n = 1'b0;
    logic [3:0][35:0] chamber_data = '0;
    logic [3:0]       chamber_valid = '0;
    logic             chamber_bx0 = 1'b0;
    logic             ring_clk = 1'b0;
    logic             ring_rst_n = 1'b0;
    logic [7:0]       ring_data_in = '0;
    logic             ring_strobe_in = 1'b0;
    logic             scan_en = 1'b0;
    logic             test_mode = 1'b0;
    logic [7:0]       scan_in = '0;
    wire  [31:0]      lct0_data;
    wire  [31:0]      lct1_data;
    wire  [31:0]      lct2_data;
    wire  [31:0]      lct3_data;
    wire  [7:0]       ring_data_out;
    wire              ring_strobe_out;
    wire  [7:0]       scan_out;

    correlator dut (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .chamber0_data(chamber_data[0]),
        .chamber1_data(chamber_data[1]),
        .chamber2_data(chamber_data[2]),
        .chamber3_data(chamber_data[3]),
        .chamber0_valid(chamber_valid[0]),
        .chamber1_valid(chamber_valid[1]),
        .chamber2_valid(chamber_valid[2]),
        .chamber3_valid(chamber_valid[3]),
        .chamber_bx0(chamber_bx0),
        .lct0_data(lct0_data),
        .lct1_data(lct1_data),
        .lct2_data(lct2_data),
        .lct3_data(lct3_data),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_data_in(ring_data_in),
        .ring_strobe_in(ring_strobe_in),
        .ring_data_out(ring_data_out),
        .ring_strobe_out(ring_strobe_out),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Clocks
    // ring_clk starts 3.1 ns late, so its edges drift against those of clk_bx.
    always #(BX_PERIOD / 2) clk_bx = !clk_bx;

    initial begin
        #3.1;
        forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
    end

    // Resets
    // Each is low for exactly two rising edges of its own clock. The checks
    // start once both have risen. With +rst_n_first, ring_rst_n is high
    // from power-up and is pulsed only RING_RESET_DELAY clk_bx cycles after
    // rst_n ends. The delay lets the clk_bx side finish its reset-flag round
    // against a ring node that is still unknown.
    localparam int RING_RESET_DELAY = 80;

    logic checking = 1'b0;
    logic rst_n_first;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        rst_n_first = $test$plusargs("rst_n_first");
        if (rst_n_first)
            ring_rst_n = 1'b1;
        fork
            begin
                repeat (2) @(posedge clk_bx);
                #1;
                rst_n = 1'b1;
            end
            begin
                if (rst_n_first) begin
                    wait (rst_n);
                    repeat (RING_RESET_DELAY) @(posedge clk_bx);
                    @(negedge ring_clk);
                    ring_rst_n = 1'b0;
                end
                repeat (2) @(posedge ring_clk);
                #1;
                ring_rst_n = 1'b1;
            end
        join
        checking = 1'b1;
    end

    // Output checks
    // Every output comes from a register, so each is sampled at the falling
    // edge of its own clock. The valid bits of the LCT words and the ring
    // strobe are the control outputs.
    int bx_samples = 0;
    int ring_samples = 0;
    int control_unknown = 0;
    int data_unknown = 0;
    int valid_words = 0;

    // After scan stitching, scan_out carries the last flop of each chain,
    // which in functional mode is a data register that no reset clears.
`ifdef SCAN_STITCHED
    wire [7:0] checked_scan_out = 8'd0;
`else
    wire [7:0] checked_scan_out = scan_out;
`endif

    always @(negedge clk_bx) begin
        if (checking) begin
            bx_samples++;
            if (^{lct0_data[31], lct1_data[31], lct2_data[31], lct3_data[31]} === 1'bx) begin
                control_unknown++;
                if (control_unknown <= 5)
                    $display("%t: unknown control output, LCT valid bits %b%b%b%b", $realtime,
                             lct3_data[31], lct2_data[31], lct1_data[31], lct0_data[31]);
            end
            if (^{lct0_data[30:0], lct1_data[30:0], lct2_data[30:0], lct3_data[30:0], checked_scan_out} === 1'bx) begin
                data_unknown++;
                if (data_unknown <= 5)
                    $display("%t: unknown data bits, LCT words %h %h %h %h, scan_out %b", $realtime,
                             lct0_data, lct1_data, lct2_data, lct3_data, scan_out);
            end
            valid_words += (lct0_data[31] === 1'b1) + (lct1_data[31] === 1'b1)
                + (lct2_data[31] === 1'b1) + (lct3_data[31] === 1'b1);
        end
    end

    // Icarus takes an unknown if-condition as false, so in the RTL an
    // unknown request that the clk_bx side would accept leaves every pin
    // known, although a netlist would carry the unknown on. The RTL run
    // therefore also checks the acceptance itself from the end of rst_n on.
    int accept_unknown = 0;

`ifdef RTL_SOURCES
    always @(negedge clk_bx) begin
        if (rst_n && $isunknown(dut.u_ring.u_config_bank.accept)) begin
            accept_unknown++;
            if (accept_unknown <= 5)
                $display("%t: unknown acceptance of a ring request, request %b", $realtime,
                         dut.u_ring.u_ring_node.request);
        end
    end
`endif

    logic [63:0] frame_out;
    int          byte_count = 0;

    always @(negedge ring_clk) begin
        if (checking) begin
            ring_samples++;
            if (^ring_strobe_out === 1'bx) begin
                control_unknown++;
                if (control_unknown <= 5)
                    $display("%t: unknown control output, ring_strobe_out %b", $realtime, ring_strobe_out);
            end
            if (^ring_data_out === 1'bx) begin
                data_unknown++;
                if (data_unknown <= 5)
                    $display("%t: unknown data bits, ring_data_out %b", $realtime, ring_data_out);
            end

            // forwarded frames, for the log
            if (ring_strobe_out === 1'b1) begin
                frame_out = {frame_out[55:0], ring_data_out};
                byte_count++;
                if (byte_count == 8)
                    $display("%t: ring frame out %h", $realtime, frame_out);
            end else begin
                byte_count = 0;
            end
        end
    end

    // Chamber halves
    // Chamber 0 only uses the four wire groups whose map words are written,
    // so its anodes pair once its banks are swapped. The other chambers keep
    // an unwritten map, which stays unknown but is never valid.
    int seed = 11;

    function automatic logic [10:0] anode(input int chamber);
        logic [10:0] value;
        value = $random(seed);
        value[10] = ($random(seed) & 3) != 0;
        if (chamber == 0) begin
            case ($random(seed) & 3)
                0: value[6:0] = 7'd5;
                1: value[6:0] = 7'd17;
                2: value[6:0] = 7'd42;
                default: value[6:0] = 7'd99;
            endcase
        end
        return value;
    endfunction

    function automatic logic [17:0] cathode();
        logic [17:0] value;
        value = $random(seed);
        value[17] = ($random(seed) & 3) != 0;
        return value;
    endfunction

    task automatic drive_halves(input logic anode_phase);
        for (int chamber = 0; chamber < 4; chamber++) begin
            if (anode_phase)
                chamber_data[chamber] = {14'd0, anode(chamber), anode(chamber)};
            else
                chamber_data[chamber] = {cathode(), cathode()};
            chamber_valid[chamber] = ($random(seed) & 7) != 0;
        end
    endtask

    // Chamber traffic
    // Halves before the first BX0 must be discarded. A BX0 in phase A later
    // on only clears the BX counter, and the one in REALIGN_CYCLE falls in
    // phase B and realigns the phase.
    logic chambers_done = 1'b0;

    initial begin
        logic anode_phase;

        wait (checking);
        @(posedge clk_bx);
        #1;
        repeat (6) begin
            drive_halves(1'b1);
            @(posedge clk_bx);
            #1;
        end
        chamber_data = '0;
        chamber_valid = '0;
        repeat (5) @(posedge clk_bx);
        #1;

        anode_phase = 1'b1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            chamber_bx0 = (cycle == 0) || (cycle == PHASE_A_BX0_CYCLE) || (cycle == REALIGN_CYCLE);
            if (cycle == REALIGN_CYCLE)
                anode_phase = 1'b1;
            drive_halves(anode_phase);
            @(posedge clk_bx);
            #1;
            anode_phase = !anode_phase;
        end

        chamber_bx0 = 1'b0;
        chamber_data = '0;
        chamber_valid = '0;
        repeat (30) @(posedge clk_bx);
        chambers_done = 1'b1;
    end

    // Ring traffic
    // Each frame is followed by 30 idle cycles, which is more than any
    // command takes to finish.
    logic ring_done = 1'b0;

    task automatic ring_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data);
        logic [63:0] frame;
        frame = {8'd1, command, address, data};
        for (int index = 0; index < 8; index++) begin
            ring_data_in = frame[63 - 8 * index -: 8];
            ring_strobe_in = 1'b1;
            @(posedge ring_clk);
            #1;
        end
        ring_data_in = '0;
        ring_strobe_in = 1'b0;
        repeat (30) @(posedge ring_clk);
        #1;
    endtask

    initial begin
        wait (checking);
        repeat (20) @(posedge ring_clk);
        #1;
        ring_frame(8'h03, 16'd5, 32'hff40bf00);
        ring_frame(8'h03, 16'd17, 32'hff40bf00);
        ring_frame(8'h03, 16'd42, 32'hff40bf00);
        ring_frame(8'h03, 16'd99, 32'hff40bf00);
        ring_frame(8'h01, 16'h0001, 32'h00000001);
        ring_frame(8'h01, 16'h0011, 32'h00000002);
        ring_frame(8'h02, 16'h0000, 32'h00000000);
        ring_frame(8'h05, 16'h0000, 32'h00000000);
        ring_done = 1'b1;
    end

    // Verdict
    initial begin
        wait (chambers_done && ring_done);
        $display("fourstate correlator: %0d clk_bx and %0d ring_clk samples, %0d with unknown control outputs, %0d with unknown data bits, %0d valid LCT words, %0d unknown acceptances",
                 bx_samples, ring_samples, control_unknown, data_unknown, valid_words, accept_unknown);
        if (accept_unknown != 0)
            $display("FAIL: a ring request of unknown level reached the clk_bx side after rst_n");
        else if (control_unknown != 0)
            $display("FAIL: control outputs unknown after reset");
        else if (data_unknown != 0)
            $display("FAIL: only data bits unknown after reset, control outputs known");
        else
            $display("PASS: no output unknown after reset");
        $finish;
    end

endmodule
