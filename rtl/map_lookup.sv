// Map lookup addressing for one chamber, anode 0 in phase B, anode 1 in phase A
module map_lookup (
    input  logic        clk_bx,
    input  logic        phase_b,
    input  logic        active_bank,
    input  logic        map_valid,
    input  logic        anode0_valid,
    input  logic [6:0]  anode0_wire_group,
    input  logic        anode1_valid,
    input  logic [6:0]  anode1_wire_group,
    output logic        lookup_enable,
    output logic [7:0]  lookup_address,
    output logic        captured_map_valid
);

    logic bank;

    // The bank is taken once per event, with anode 0's address, so that a
    // swap at this edge cannot split the two lookups of one event.
    always_ff @(posedge clk_bx) begin
        if (phase_b) begin
            bank <= active_bank;
            captured_map_valid <= map_valid;
        end
    end

    always_comb begin
        if (phase_b) begin
            lookup_enable = anode0_valid;
            lookup_address = {active_bank, anode0_wire_group};
        end else begin
            lookup_enable = anode1_valid;
            lookup_address = {bank, anode1_wire_group};
        end
    end

endmodule
