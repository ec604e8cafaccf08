// Event words for the four partitions. The fields of an event are held for
// one more BX at the end of cycle 2, so that a west chamber gets its whole
// 136-bit word in cycle 3, beside anode 1's range from the map. An east
// chamber's word goes to the spine on 68 wires, bits 67:0 in cycle 2 and
// bits 135:68 in cycle 3.
module event_assembly (
    input  logic              clk_bx,
    input  logic              phase_b,

    // cycles 1 and 2
    input  logic [3:0][35:0]  cathode_pair,
    input  logic [3:0][21:0]  anode_pair,
    input  logic [3:0]        map_valid,
    input  logic [11:0]       bx_number,
    input  logic              window_clear,

    // map read data, anode 0 in cycle 2, anode 1 in cycle 3
    input  logic [3:0][31:0]  lookup_data,

    // chambers 0 and 1, cycle 3
    output logic [1:0][135:0] west_event_data,

    // chambers 2 and 3, cycles 2 and 3
    output logic [1:0][67:0]  east_half_data
);

    logic [1:0][35:0] held_cathode_pair;
    logic [1:0][31:0] held_range;
    logic [3:0][21:0] held_anode_pair;
    logic [3:0]       held_map_valid;
    logic [11:0]      held_bx_number;
    logic             held_window_clear;

    // hold at the end of cycle 2
    always_ff @(posedge clk_bx) begin
        if (phase_b) begin
            held_cathode_pair[0] <= cathode_pair[0];
            held_cathode_pair[1] <= cathode_pair[1];
            held_range[0] <= lookup_data[0];
            held_range[1] <= lookup_data[1];
            held_anode_pair <= anode_pair;
            held_map_valid <= map_valid;
            held_bx_number <= bx_number;
            held_window_clear <= window_clear;
        end
    end

    // west words
    always_comb begin
        for (int chamber = 0; chamber < 2; chamber++) begin
            west_event_data[chamber] = {
                held_window_clear,
                held_map_valid[chamber],
                held_bx_number,
                lookup_data[chamber],
                held_anode_pair[chamber],
                held_range[chamber],
                held_cathode_pair[chamber]
            };
        end
    end

    // east halves
    always_comb begin
        for (int chamber = 2; chamber < 4; chamber++) begin
            if (phase_b)
                east_half_data[chamber - 2] = {lookup_data[chamber], cathode_pair[chamber]};
            else
                east_half_data[chamber - 2] = {
                    held_window_clear,
                    held_map_valid[chamber],
                    held_bx_number,
                    lookup_data[chamber],
                    held_anode_pair[chamber]
                };
        end
    end

endmodule
