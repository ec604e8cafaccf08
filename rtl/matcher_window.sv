// Anode window and cathode pair register, stage 1, both clocked through one
// clock gate that opens when the input register holds a new event. Position 0
// takes the event's two anodes and each older position takes the one before
// it, so window anode j is anode j mod 2 of position j / 2. Only the valid
// bits are reset.
module matcher_window #(
    parameter int WINDOW_DEPTH = 7
) (
    input  logic                                   clk_bx,
    input  logic                                   rst_n,
    input  logic                                   test_mode,
    input  logic                                   shift,
    input  logic                                   clear,
    input  logic                                   map_valid,
    input  logic [1:0][10:0]                       event_anode,
    input  logic [1:0][31:0]                       event_range_word,
    input  logic [1:0][17:0]                       event_cathode,
    input  logic [1:0]                             event_bx,
    output logic [2*WINDOW_DEPTH-1:0]              anode_valid,
    output logic [2*WINDOW_DEPTH-1:0][9:0]         anode,
    output logic [2*WINDOW_DEPTH-1:0][31:0]        range_word,
    output logic [1:0][17:0]                       cathode,
    output logic [1:0]                             bx
);

    localparam int ANODES = 2 * WINDOW_DEPTH;

    // Shift clock
    // The gate is held open during reset so that the synchronous reset
    // reaches the valid bits behind it.
    logic shift_enable;
    logic shift_clock;

    assign shift_enable = shift || !rst_n;

    clock_gate u_shift_gate (
        .clk(clk_bx),
        .enable(shift_enable),
        .test_enable(test_mode),
        .gated_clk(shift_clock)
    );

    // Valid bits
    // An anode whose range word came from an invalid map enters as empty.
    logic [1:0] entering_valid;

    assign entering_valid[0] = event_anode[0][10] && map_valid;
    assign entering_valid[1] = event_anode[1][10] && map_valid;

    always_ff @(posedge shift_clock) begin
        if (!rst_n) begin
            anode_valid <= '0;
        end else begin
            anode_valid <= {anode_valid[ANODES-3:0] & {(ANODES-2){!clear}}, entering_valid};
        end
    end

    // Anode fields and ranges
    always_ff @(posedge shift_clock) begin
        anode <= {anode[ANODES-3:0], event_anode[1][9:0], event_anode[0][9:0]};
        range_word <= {range_word[ANODES-3:0], event_range_word};
    end

    // Cathode pair
    always_ff @(posedge shift_clock) begin
        cathode <= event_cathode;
        bx <= event_bx;
    end

endmodule
