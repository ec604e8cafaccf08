// Scan shift through a netlist: a pseudo-random stream at each scan_in must
// come out at its scan_out exactly the chain's length of cycles later.
`timescale 1ns / 1ps

// One chain, shifted on its own clock. Data changes at the falling edge, and
// scan_out is sampled there too, half a cycle after the last flop has
// taken its bit.
module scan_chain_check #(
    parameter int CHAIN = 0,
    parameter int PASSES = 3
) (
    input  logic clock,
    input  logic start,
    input  int   length,
    output logic scan_in,
    input  logic scan_out,
    output logic finished,
    output logic passed
);

    logic [31:0] lfsr = 32'h1 + CHAIN;
    logic sent[$];
    int checked = 0;
    int errors = 0;

    initial begin
        scan_in = 0;
        finished = 0;
        passed = 0;
        wait (start);

        for (int cycle = 0; cycle < PASSES * length; cycle++) begin
            @(negedge clock);
            if (cycle >= length) begin
                if (scan_out !== sent[cycle - length]) begin
                    if (errors < 5) begin
                        $display("FAIL: chain %0d, cycle %0d, scan_out %b, expected %b", CHAIN, cycle,
                                 scan_out, sent[cycle - length]);
                    end
                    errors++;
                end
                checked++;
            end
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            scan_in = lfsr[0];
            sent.push_back(scan_in);
        end

        passed = errors == 0 && checked > 0;
        $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", CHAIN, length, checked, errors);
        finished = 1;
    end

endmodule

module scan_shift_tb;

    localparam real PERIOD = 50.0;

    int chain_length = 0;
    logic start = 0;
    logic finished;
    logic passed;

    logic clk_bx = 0;
    logic rst_n = 1;
    logic [135:0] event_data = '0;
    logic event_strobe = 0;
    logic scan_en = 1;
    logic test_mode = 1;
    logic scan_in;
    logic [63:0] result_data;
    logic result_strobe;
    logic scan_out;

    matcher dut (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .event_data(event_data),
        .event_strobe(event_strobe),
        .result_data(result_data),
        .result_strobe(result_strobe),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    scan_chain_check #(.CHAIN(0)) chain (
        .clock(clk_bx),
        .start(start),
        .length(chain_length),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .finished(finished),
        .passed(passed)
    );

    always #(PERIOD / 2) clk_bx = !clk_bx;

    // Functional inputs toggle at random throughout, since shift mode must
    // ignore them.
    always @(negedge clk_bx) begin
        event_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
        event_strobe <= $urandom;
        rst_n <= $urandom;
    end

    initial begin
        void'($value$plusargs("chain_length_0=%d", chain_length));
        start = 1;
        wait (finished);
        if (passed) begin
            $display("PASS: a chain of %0d flops", chain_length);
        end else begin
            $display("FAIL: the chain of %0d flops", chain_length);
        end
        $finish;
    end

endmodule
