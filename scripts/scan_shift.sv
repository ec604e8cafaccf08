// Scan shift through the matcher netlist: a pseudo-random stream at scan_in
// must come out at scan_out exactly CHAIN_LENGTH cycles later.
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam real PERIOD = 50.0;

    int chain_length;
    int passes = 3;

    logic clk_bx = 0;
    logic rst_n = 1;
    logic [135:0] event_data = '0;
    logic event_strobe = 0;
    logic scan_en = 1;
    logic test_mode = 1;
    logic scan_in = 0;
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

    always #(PERIOD / 2) clk_bx = !clk_bx;

    // Shift
    // Functional inputs toggle at random throughout, since shift mode must
    // ignore them. Data changes at the falling edge and scan_out is sampled
    // just before the rising edge.
    logic [31:0] lfsr = 32'h1;
    logic sent[$];
    int checked = 0;
    int errors = 0;

    initial begin
        if (!$value$plusargs("chain_length=%d", chain_length)) begin
            $display("FAIL: no +chain_length");
            $finish;
        end

        for (int cycle = 0; cycle < passes * chain_length; cycle++) begin
            @(negedge clk_bx);
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            scan_in = lfsr[0];
            sent.push_back(scan_in);
            event_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
            event_strobe = $urandom;
            rst_n = $urandom;

            #(PERIOD / 2 - 1);
            if (cycle >= chain_length) begin
                if (scan_out !== sent[cycle - chain_length]) begin
                    if (errors < 10) begin
                        $display("FAIL: cycle %0d, scan_out %b, expected %b", cycle, scan_out,
                                 sent[cycle - chain_length]);
                    end
                    errors++;
                end
                checked++;
            end
        end

        if (errors == 0 && checked > 0) begin
            $display("PASS: %0d bits through a chain of %0d flops", checked, chain_length);
        end else begin
            $display("FAIL: %0d of %0d bits wrong through a chain of %0d flops", errors, checked, chain_length);
        end
        $display("scan_shift: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
        $finish;
    end

endmodule
