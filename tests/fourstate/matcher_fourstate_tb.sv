// Four-state reset check of the matcher partition
`timescale 1ns / 1ps

module matcher_fourstate_tb;

    localparam realtime CLOCK_PERIOD = 12.475;
    localparam int EVENTS = 40;

    logic         clk_bx = 1'b0;
    logic         rst_n = 1'b0;
    logic [135:0] event_data = '0;
    logic         event_strobe = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_in = 1'b0;
    wire  [63:0]  result_data;
    wire          result_strobe;
    wire          scan_out;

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

    always #(CLOCK_PERIOD / 2) clk_bx = !clk_bx;

    // Output checks
    // Every output comes from a register that loads at the rising edge, so
    // the outputs are sampled at the falling edge.
    logic checking = 1'b0;
    int   samples = 0;
    int   control_unknown = 0;
    int   data_unknown = 0;
    int   valid_words = 0;

    always @(negedge clk_bx) begin
        if (checking) begin
            samples++;
            if (^{result_strobe, result_data[63], result_data[31]} === 1'bx) begin
                control_unknown++;
                if (control_unknown <= 5)
                    $display("%t: unknown control output, result_strobe %b, LCT1 valid %b, LCT0 valid %b",
                             $realtime, result_strobe, result_data[63], result_data[31]);
            end
            if (^{result_data[62:32], result_data[30:0], scan_out} === 1'bx) begin
                data_unknown++;
                if (data_unknown <= 5)
                    $display("%t: unknown data bits, result_data %h, scan_out %b", $realtime, result_data, scan_out);
            end
            if (result_strobe === 1'b1)
                valid_words += (result_data[31] === 1'b1) + (result_data[63] === 1'b1);
        end
    end

    // Event words
    // Every range is 128 half-strips wide, so about half of the valid
    // cathodes pair with a given anode.
    int seed = 7;

    function automatic logic [17:0] cathode(input int number);
        logic [17:0] value;
        value = $random(seed);
        value[17] = (number % 4) != 3;
        return value;
    endfunction

    function automatic logic [10:0] anode(input int number);
        logic [10:0] value;
        value = $random(seed);
        value[10] = (number % 5) != 2;
        return value;
    endfunction

    function automatic logic [31:0] range_word();
        logic [7:0] section0_low;
        logic [7:0] section1_low;
        section0_low = $random(seed) & 8'h7f;
        section1_low = $random(seed) & 8'h7f;
        return {section1_low + 8'd127, section1_low, section0_low + 8'd127, section0_low};
    endfunction

    function automatic logic [135:0] event_word(input int number);
        logic [135:0] value;
        value[17:0] = cathode(number);
        value[35:18] = cathode(number + 1);
        value[67:36] = range_word();
        value[78:68] = anode(number);
        value[89:79] = anode(number + 3);
        value[121:90] = range_word();
        value[133:122] = 12'(number);
        value[134] = (number % 9) != 4;
        value[135] = (number == 25);
        return value;
    endfunction

    // Stimulus
    // Inputs change 1 ns after the rising edge. rst_n is low for exactly two
    // rising edges, and the checks start as it rises.
    initial begin
        $timeformat(-9, 3, " ns", 0);
        repeat (2) @(posedge clk_bx);
        #1;
        rst_n = 1'b1;
        checking = 1'b1;

        repeat (10) @(posedge clk_bx);
        for (int number = 0; number < EVENTS; number++) begin
            #1;
            event_data = event_word(number);
            event_strobe = 1'b1;
            @(posedge clk_bx);
            #1;
            event_strobe = 1'b0;
            @(posedge clk_bx);
        end

        #1;
        event_data = '0;
        repeat (20) @(posedge clk_bx);

        $display("fourstate matcher: %0d samples, %0d with unknown control outputs, %0d with unknown data bits, %0d valid LCT words",
                 samples, control_unknown, data_unknown, valid_words);
        if (control_unknown != 0)
            $display("FAIL: control outputs unknown after reset");
        else if (data_unknown != 0)
            $display("FAIL: only data bits unknown after reset, control outputs known");
        else
            $display("PASS: no output unknown after reset");
        $finish;
    end

endmodule
