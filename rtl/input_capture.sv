// BX phase, BX counter and cathode capture for the four chambers. The phase
// toggles every cycle and chamber_bx0 forces its cycle to phase A of BX 0.
// Until the first BX0 nothing is captured, and a BX0 in a cycle that we take
// as phase B realigns the phase and drops the events still in our pipeline.
// A valid bit follows every event from its cathode capture in cycle 0 to the
// west partitions' strobe in cycle 3.
module input_capture (
    input  logic             clk_bx,
    input  logic             rst_n,

    input  logic [3:0][35:0] chamber_data,
    input  logic [3:0]       chamber_valid,
    input  logic             chamber_bx0,

    // phase and alignment
    output logic             phase_b,
    output logic             aligned,
    output logic             realign,
    output logic             realign_delayed,

    // anode halves
    output logic             anode_write,
    output logic [3:0]       anode_valid,

    // events in cycles 1 and 2
    output logic [3:0][35:0] cathode_pair,
    output logic [11:0]      bx_number,
    output logic             window_clear,

    // event strobes
    output logic             half_select,
    output logic             event_strobe
);

    logic        aligned_now;
    logic [11:0] bx_counter;
    logic [3:1]  stage_valid;

    assign aligned_now = aligned || chamber_bx0;
    assign realign = chamber_bx0 && aligned && phase_b;

    // phase, alignment and BX counter
    always_ff @(posedge clk_bx) begin
        if (!rst_n) begin
            phase_b <= 1'b0;
            aligned <= 1'b0;
            realign_delayed <= 1'b0;
            bx_counter <= '0;
        end else begin
            phase_b <= chamber_bx0 || !phase_b;
            aligned <= aligned_now;
            realign_delayed <= realign;
            if (chamber_bx0)
                bx_counter <= '0;
            else if (phase_b)
                bx_counter <= bx_counter + 12'd1;
        end
    end

    // The BX0 cycle is already phase A of BX 0, so its anode half is written
    // even when the registered phase still calls it phase B.
    assign anode_write = !phase_b || chamber_bx0;
    assign anode_valid = chamber_valid & {4{aligned_now}};

    // cathode capture
    always_ff @(posedge clk_bx) begin
        if (phase_b) begin
            for (int chamber = 0; chamber < 4; chamber++) begin
                cathode_pair[chamber] <= chamber_data[chamber] & {36{chamber_valid[chamber] && aligned}};
            end
            bx_number <= bx_counter;
            window_clear <= realign_delayed;
        end
    end

    // event valid by cycle
    // A realigning BX0 can only meet events in cycles 0 and 2, which are the
    // phase B cycles of the old alignment.
    always_ff @(posedge clk_bx) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid[1] <= phase_b && aligned && !chamber_bx0;
            stage_valid[2] <= stage_valid[1];
            stage_valid[3] <= stage_valid[2] && !realign;
        end
    end

    assign half_select = stage_valid[2];
    assign event_strobe = stage_valid[3];

endmodule
