// LCT output registers of the four chambers. West words come already split by
// the spine stations, and east results are split here, LCT0 in the cycle of
// result_strobe and LCT1 in the next one. After a realigning BX0 all four
// ports send zero words until LCT0 of the first event of the new phase.
module lct_format (
    input  logic             clk_bx,
    input  logic             rst_n,
    input  logic             realign,
    input  logic [1:0][31:0] west_word,
    input  logic [1:0][63:0] east_result,
    input  logic [1:0]       east_result_strobe,
    output logic [3:0][31:0] lct_data
);

    // The realign edge and the ten after it load zero words. The first
    // cathode half of the new phase is at the pins one cycle after the BX0,
    // and its LCT0 is loaded ten cycles later.
    localparam logic [3:0] BLANK_CYCLES = 4'd10;

    logic [3:0]       blank_count;
    logic             blank;
    logic [1:0]       east_second_due;
    logic [1:0][31:0] east_word;

    // blanking after a realignment
    // realign comes from the chamber_bx0 pin in the same cycle and crosses
    // the die to reach these registers, because the ports must read zero in
    // the very next cycle.
    always_ff @(posedge clk_bx) begin
        if (!rst_n)
            blank_count <= '0;
        else if (realign)
            blank_count <= BLANK_CYCLES;
        else if (blank_count != '0)
            blank_count <= blank_count - 4'd1;
    end

    assign blank = realign || blank_count != '0;

    // east result split
    always_ff @(posedge clk_bx) begin
        if (!rst_n)
            east_second_due <= '0;
        else
            east_second_due <= east_result_strobe;
    end

    assign east_word[0] = ({32{east_result_strobe[0]}} & east_result[0][31:0]) | ({32{east_second_due[0]}} & east_result[0][63:32]);
    assign east_word[1] = ({32{east_result_strobe[1]}} & east_result[1][31:0]) | ({32{east_second_due[1]}} & east_result[1][63:32]);

    // output registers
    always_ff @(posedge clk_bx) begin
        if (!rst_n || blank) begin
            lct_data <= '0;
        end else begin
            lct_data[0] <= west_word[0];
            lct_data[1] <= west_word[1];
            lct_data[2] <= east_word[0];
            lct_data[3] <= east_word[1];
        end
    end

endmodule
