// One cathode against one window anode: pair valid and pair quality
module matcher_pair #(
    parameter int BONUS = 0
) (
    input  logic        cathode_valid,
    input  logic [2:0]  cathode_quality,
    input  logic        section,
    input  logic [7:0]  half_strip,
    input  logic        anode_valid,
    input  logic [1:0]  anode_quality,
    input  logic        anode_accelerator,
    input  logic [31:0] range_word,
    output logic        pair_valid,
    output logic [3:0]  pair_quality
);

    // Range check in both sections
    // We check both sections and let the section bit pick the result, which
    // keeps the section bit at one load per pair instead of a 16-bit mux.
    logic [1:0] in_section_range;
    logic       in_range;

    assign in_section_range[0] = (half_strip >= range_word[7:0]) && (half_strip <= range_word[15:8]);
    assign in_section_range[1] = (half_strip >= range_word[23:16]) && (half_strip <= range_word[31:24]);
    assign in_range = in_section_range[section];

    assign pair_valid = cathode_valid && anode_valid && in_range;

    // Quality
    logic [3:0] raw_quality;
    logic [3:0] scaled_quality;

    assign raw_quality = {1'b0, cathode_quality} + {2'b00, anode_quality} + 4'(BONUS);
    assign scaled_quality = anode_accelerator ? {1'b0, raw_quality[3:1]} : raw_quality;

    // An empty pair carries quality 0, so that unknown data in empty window
    // entries never reaches the ranking comparators.
    assign pair_quality = scaled_quality & {4{pair_valid}};

endmodule
