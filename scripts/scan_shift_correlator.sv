// Scan shift through the correlator with its four partitions: chains 0 to 6
// on clk_bx, chain 7 on ring_clk.
`timescale 1ns / 1ps

module scan_shift_correlator_tb;

    localparam real PERIOD = 50.0;

    int chain_length [8];
    logic start = 0;
    wire [7:0] finished;
    wire [7:0] passed;

    logic clk_bx = 0;
    logic ring_clk = 0;
    logic rst_n = 1;
    logic ring_rst_n = 1;
    logic [35:0] chamber0_data = '0;
    logic [35:0] chamber1_data = '0;
    logic [35:0] chamber2_data = '0;
    logic [35:0] chamber3_data = '0;
    logic chamber0_valid = 0;
    logic chamber1_valid = 0;
    logic chamber2_valid = 0;
    logic chamber3_valid = 0;
    logic chamber_bx0 = 0;
    logic [31:0] lct0_data;
    logic [31:0] lct1_data;
    logic [31:0] lct2_data;
    logic [31:0] lct3_data;
    logic [7:0] ring_data_in = '0;
    logic ring_strobe_in = 0;
    logic [7:0] ring_data_out;
    logic ring_strobe_out;
    logic scan_en = 1;
    logic test_mode = 1;
    wire [7:0] scan_in;
    wire [7:0] scan_out;

    correlator dut (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .chamber0_data(chamber0_data),
        .chamber1_data(chamber1_data),
        .chamber2_data(chamber2_data),
        .chamber3_data(chamber3_data),
        .chamber0_valid(chamber0_valid),
        .chamber1_valid(chamber1_valid),
        .chamber2_valid(chamber2_valid),
        .chamber3_valid(chamber3_valid),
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
    // Both run at the shift period. ring_clk starts 10 ns late, so that the
    // two domains never shift on the same edge.
    always #(PERIOD / 2) clk_bx = !clk_bx;

    initial begin
        #10;
        forever #(PERIOD / 2) ring_clk = !ring_clk;
    end

    genvar index;
    for (index = 0; index < 8; index++) begin : g_chain
        scan_chain_check #(.CHAIN(index)) check (
            .clock(index == 7 ? ring_clk : clk_bx),
            .start(start),
            .length(chain_length[index]),
            .scan_in(scan_in[index]),
            .scan_out(scan_out[index]),
            .finished(finished[index]),
            .passed(passed[index])
        );
    end

    // Functional inputs and resets toggle at random throughout, since shift
    // mode must ignore them.
    always @(negedge clk_bx) begin
        chamber0_data <= {$urandom, $urandom};
        chamber1_data <= {$urandom, $urandom};
        chamber2_data <= {$urandom, $urandom};
        chamber3_data <= {$urandom, $urandom};
        {chamber3_valid, chamber2_valid, chamber1_valid, chamber0_valid, chamber_bx0} <= $urandom;
        rst_n <= $urandom;
    end

    always @(negedge ring_clk) begin
        {ring_rst_n, ring_strobe_in, ring_data_in} <= $urandom;
    end

    initial begin
        int length;
        for (int chain = 0; chain < 8; chain++) begin
            length = 0;
            void'($value$plusargs($sformatf("chain_length_%0d=%%d", chain), length));
            chain_length[chain] = length;
        end
        start = 1;
        wait (&finished);
        if (&passed) begin
            $display("PASS: all eight chains");
        end else begin
            $display("FAIL: failed chains, 7 to 0: %b", ~passed);
        end
        $finish;
    end

endmodule
