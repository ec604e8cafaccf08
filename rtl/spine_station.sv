// Spine station of one partition row. Eastward it turns the two 68-bit
// halves of the east partition's event word back into one 136-bit word, and
// westward it sends the west partition's result on as LCT0 and then LCT1,
// one 32-bit word per cycle.
module spine_station (
    input  logic         clk_bx,
    input  logic         rst_n,

    // east partition event
    input  logic [67:0]  half_data,
    input  logic         half_select,
    input  logic         realign_delayed,
    output logic [135:0] event_data,
    output logic         event_strobe,

    // west partition result
    input  logic [63:0]  result_data,
    input  logic         result_strobe,
    output logic [31:0]  lct_word
);

    logic [67:0] older_half;
    logic [67:0] newer_half;
    logic        second_half_due;
    logic        second_word_due;

    // east word
    always_ff @(posedge clk_bx) begin
        older_half <= newer_half;
        newer_half <= half_data;
    end

    assign event_data = {newer_half, older_half};

    // The event whose first half crossed in a realigning BX0 cycle is dropped
    // here, one cycle later, so that chamber_bx0 itself stays off the spine.
    always_ff @(posedge clk_bx) begin
        if (!rst_n) begin
            second_half_due <= 1'b0;
            event_strobe <= 1'b0;
        end else begin
            second_half_due <= half_select;
            event_strobe <= second_half_due && !realign_delayed;
        end
    end

    // west result split
    // The partition holds its result for two cycles, so LCT1 is taken
    // straight from result_data in the second one.
    always_ff @(posedge clk_bx) begin
        if (!rst_n) begin
            second_word_due <= 1'b0;
            lct_word <= '0;
        end else begin
            second_word_due <= result_strobe;
            lct_word <= ({32{result_strobe}} & result_data[31:0]) | ({32{second_word_due}} & result_data[63:32]);
        end
    end

endmodule
