// Final pick, stage 5. LCT0 is the better of the two cathodes' best pairs by
// {valid, quality, rank}, with the lower rank better and cathode 0 winning
// equal keys. LCT1 is the other cathode's best pair, or its second-best when
// that pair uses LCT0's anode. The result register loads once per event and
// holds until the next.
module matcher_pick #(
    parameter int RANK_WIDTH = 4
) (
    input  logic                       clk_bx,
    input  logic                       rst_n,
    input  logic                       load,
    input  logic [1:0][13:0]           cathode_fields,
    input  logic [1:0]                 bx,
    input  logic [1:0]                 best_valid,
    input  logic [1:0][3:0]            best_quality,
    input  logic [1:0][RANK_WIDTH-1:0] best_rank,
    input  logic [1:0][3:0]            best_position,
    input  logic [1:0][6:0]            best_wire_group,
    input  logic [1:0]                 second_valid,
    input  logic [1:0][3:0]            second_quality,
    input  logic [1:0][3:0]            second_position,
    input  logic [1:0][6:0]            second_wire_group,
    output logic [63:0]                result_data
);

    // LCT words of every candidate
    // Fields of an empty pair may be unknown, so every field is masked with
    // the pair's valid bit.
    function automatic logic [31:0] lct_word(
        logic        valid,
        logic [3:0]  quality,
        logic [6:0]  wire_group,
        logic [13:0] cathode,
        logic [3:0]  position,
        logic [1:0]  bx_low
    );
        return {valid, quality, wire_group, cathode, position, bx_low} & {32{valid}};
    endfunction

    logic [1:0][31:0] best_word;
    logic [1:0][31:0] second_word;

    for (genvar c = 0; c < 2; c++) begin : g_cathode
        assign best_word[c] = lct_word(best_valid[c], best_quality[c], best_wire_group[c], cathode_fields[c], best_position[c], bx);
        assign second_word[c] = lct_word(second_valid[c], second_quality[c], second_wire_group[c], cathode_fields[c], second_position[c], bx);
    end

    // Order of the cathodes
    logic cathode0_first;
    logic same_anode;

    assign cathode0_first = {best_valid[0], best_quality[0], ~best_rank[0]} >= {best_valid[1], best_quality[1], ~best_rank[1]};
    assign same_anode = best_rank[0] == best_rank[1];

    // LCT0 and LCT1
    logic [31:0] lct0;
    logic [31:0] lct1;

    always_comb begin
        if (cathode0_first) begin
            lct0 = best_word[0];
            lct1 = same_anode ? second_word[1] : best_word[1];
        end else begin
            lct0 = best_word[1];
            lct1 = same_anode ? second_word[0] : best_word[0];
        end
    end

    // Result register
    always_ff @(posedge clk_bx) begin
        if (!rst_n) begin
            result_data <= '0;
        end else if (load) begin
            result_data <= {lct1, lct0};
        end
    end

endmodule
