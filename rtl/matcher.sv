// Anode-cathode pairing of one chamber. Each event word is registered, its
// anodes enter a window of the last WINDOW_DEPTH events, and both cathodes
// are paired with every anode in the window. The best two pairs leave as LCT0
// and LCT1 in result_data, six cycles after the event's strobe.
module matcher #(parameter int WINDOW_DEPTH = 9) (
    input  logic         clk_bx,
    input  logic         rst_n,        // synchronous, active low
    input  logic [135:0] event_data,
    input  logic         event_strobe,
    output logic [63:0]  result_data,
    output logic         result_strobe,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic         scan_in,
    output logic         scan_out
);

    localparam int ANODES = 2 * WINDOW_DEPTH;
    localparam int RANK_WIDTH = $clog2(ANODES);

    // Input register
    logic [1:0][17:0] event_cathode;
    logic [1:0][10:0] event_anode;
    logic [1:0][31:0] event_range_word;
    logic [1:0]       event_bx;
    logic             event_map_valid;
    logic             event_clear;

    always_ff @(posedge clk_bx) begin
        event_cathode <= event_data[35:0];
        event_range_word[0] <= event_data[67:36];
        event_anode[0] <= event_data[78:68];
        event_anode[1] <= event_data[89:79];
        event_range_word[1] <= event_data[121:90];
        event_bx <= event_data[123:122];
        event_map_valid <= event_data[134];
        event_clear <= event_data[135];
    end

    // Event valid per stage
    // Bit 0 belongs to the input register and bit 5 is the result strobe.
    logic [5:0] stage_valid;

    always_ff @(posedge clk_bx) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[4:0], event_strobe};
        end
    end

    assign result_strobe = stage_valid[5];

    // Stage 1: anode window and cathode pair
    logic [ANODES-1:0]       window_valid;
    logic [ANODES-1:0][9:0]  window_anode;
    logic [ANODES-1:0][31:0] window_range_word;
    logic [1:0][17:0]        cathode;
    logic [1:0]              bx;

    matcher_window #(
        .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_window (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .shift(stage_valid[0]),
        .clear(event_clear),
        .map_valid(event_map_valid),
        .event_anode(event_anode),
        .event_range_word(event_range_word),
        .event_cathode(event_cathode),
        .event_bx(event_bx),
        .anode_valid(window_valid),
        .anode(window_anode),
        .range_word(window_range_word),
        .cathode(cathode),
        .bx(bx)
    );

    // Stage 2: pairing matrix
    logic [1:0][ANODES-1:0]      pair_valid;
    logic [1:0][ANODES-1:0][3:0] pair_quality;
    logic [ANODES-1:0][6:0]      pair_wire_group;

    matcher_pair_matrix #(
        .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_pair_matrix (
        .clk_bx(clk_bx),
        .anode_valid(window_valid),
        .anode(window_anode),
        .range_word(window_range_word),
        .cathode(cathode),
        .pair_valid(pair_valid),
        .pair_quality(pair_quality),
        .wire_group(pair_wire_group)
    );

    // Stages 3 and 4: best two pairs per cathode
    logic [1:0]                 best_valid;
    logic [1:0][3:0]            best_quality;
    logic [1:0][RANK_WIDTH-1:0] best_rank;
    logic [1:0][3:0]            best_position;
    logic [1:0][6:0]            best_wire_group;
    logic [1:0]                 second_valid;
    logic [1:0][3:0]            second_quality;
    logic [1:0][3:0]            second_position;
    logic [1:0][6:0]            second_wire_group;

    for (genvar c = 0; c < 2; c++) begin : g_cathode
        matcher_best_two #(
            .WINDOW_DEPTH(WINDOW_DEPTH)
        ) u_best_two (
            .clk_bx(clk_bx),
            .pair_valid(pair_valid[c]),
            .pair_quality(pair_quality[c]),
            .wire_group(pair_wire_group),
            .best_valid(best_valid[c]),
            .best_quality(best_quality[c]),
            .best_rank(best_rank[c]),
            .best_position(best_position[c]),
            .best_wire_group(best_wire_group[c]),
            .second_valid(second_valid[c]),
            .second_quality(second_quality[c]),
            .second_position(second_position[c]),
            .second_wire_group(second_wire_group[c])
        );
    end

    // Cathode fields and BX alongside stages 2 to 4
    // Section, half-strip, pattern and bend sit in cathode bits 13:0, in the
    // order of the LCT word.
    logic [1:0][13:0] stage2_cathode_fields;
    logic [1:0][13:0] stage3_cathode_fields;
    logic [1:0][13:0] stage4_cathode_fields;
    logic [1:0]       stage2_bx;
    logic [1:0]       stage3_bx;
    logic [1:0]       stage4_bx;

    always_ff @(posedge clk_bx) begin
        stage2_cathode_fields <= {cathode[1][13:0], cathode[0][13:0]};
        stage3_cathode_fields <= stage2_cathode_fields;
        stage4_cathode_fields <= stage3_cathode_fields;
        stage2_bx <= bx;
        stage3_bx <= stage2_bx;
        stage4_bx <= stage3_bx;
    end

    // Stage 5: final pick and result register
    matcher_pick #(
        .RANK_WIDTH(RANK_WIDTH)
    ) u_pick (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .load(stage_valid[4]),
        .cathode_fields(stage4_cathode_fields),
        .bx(stage4_bx),
        .best_valid(best_valid),
        .best_quality(best_quality),
        .best_rank(best_rank),
        .best_position(best_position),
        .best_wire_group(best_wire_group),
        .second_valid(second_valid),
        .second_quality(second_quality),
        .second_position(second_position),
        .second_wire_group(second_wire_group),
        .result_data(result_data)
    );

    // Scan
    // The chain is stitched by the flow after synthesis, so the RTL only
    // ties off its output. BX bits above bit 1 are not used either.
    logic unused_inputs;

    assign scan_out = 1'b0;
    assign unused_inputs = ^{scan_en, scan_in, event_data[133:124]};

endmodule
