// Pairing matrix, stage 2: both cathodes against every window anode
module matcher_pair_matrix #(
    parameter int WINDOW_DEPTH = 7
) (
    input  logic                                   clk_bx,
    input  logic [2*WINDOW_DEPTH-1:0]              anode_valid,
    input  logic [2*WINDOW_DEPTH-1:0][9:0]         anode,
    input  logic [2*WINDOW_DEPTH-1:0][31:0]        range_word,
    input  logic [1:0][17:0]                       cathode,
    output logic [1:0][2*WINDOW_DEPTH-1:0]         pair_valid,
    output logic [1:0][2*WINDOW_DEPTH-1:0][3:0]    pair_quality,
    output logic [2*WINDOW_DEPTH-1:0][6:0]         wire_group
);

    localparam int ANODES = 2 * WINDOW_DEPTH;
    localparam int CENTRE = (WINDOW_DEPTH - 1) / 2;

    // Closeness bonus of a window position
    function automatic int closeness_bonus(int position);
        int distance;
        distance = position > CENTRE ? position - CENTRE : CENTRE - position;
        return distance < 2 ? 2 - distance : 0;
    endfunction

    // Pairs
    logic [1:0][ANODES-1:0]      next_pair_valid;
    logic [1:0][ANODES-1:0][3:0] next_pair_quality;

    for (genvar c = 0; c < 2; c++) begin : g_cathode
        for (genvar j = 0; j < ANODES; j++) begin : g_anode
            matcher_pair #(
                .BONUS(closeness_bonus(j / 2))
            ) u_pair (
                .cathode_valid(cathode[c][17]),
                .cathode_quality(cathode[c][16:14]),
                .section(cathode[c][13]),
                .half_strip(cathode[c][12:5]),
                .anode_valid(anode_valid[j]),
                .anode_quality(anode[j][9:8]),
                .anode_accelerator(anode[j][7]),
                .range_word(range_word[j]),
                .pair_valid(next_pair_valid[c][j]),
                .pair_quality(next_pair_quality[c][j])
            );
        end
    end

    // Matrix register
    always_ff @(posedge clk_bx) begin
        pair_valid <= next_pair_valid;
        pair_quality <= next_pair_quality;
    end

    // Wire groups alongside
    for (genvar j = 0; j < ANODES; j++) begin : g_wire_group
        always_ff @(posedge clk_bx) begin
            wire_group[j] <= anode[j][6:0];
        end
    end

endmodule
