// Best and second-best pair of one cathode, stages 3 and 4. We list the
// anodes in the order of the key's fixed fields (closer to the window centre,
// then newer BX, then lower anode index), so two pairs only need their
// quality compared and the earlier one in the list wins a tie. Stage 3 finds
// the best two of each half of the list and stage 4 merges the halves. A pair
// carries its anode's rank in the list, which is turned back into a window
// position after the stage 4 register.
module matcher_best_two #(
    parameter int WINDOW_DEPTH = 7
) (
    input  logic                                clk_bx,
    input  logic [2*WINDOW_DEPTH-1:0]           pair_valid,
    input  logic [2*WINDOW_DEPTH-1:0][3:0]      pair_quality,
    input  logic [2*WINDOW_DEPTH-1:0][6:0]      wire_group,
    output logic                                best_valid,
    output logic [3:0]                          best_quality,
    output logic [$clog2(2*WINDOW_DEPTH)-1:0]   best_rank,
    output logic [3:0]                          best_position,
    output logic [6:0]                          best_wire_group,
    output logic                                second_valid,
    output logic [3:0]                          second_quality,
    output logic [3:0]                          second_position,
    output logic [6:0]                          second_wire_group
);

    localparam int ANODES = 2 * WINDOW_DEPTH;
    localparam int CENTRE = (WINDOW_DEPTH - 1) / 2;
    localparam int RANK_WIDTH = $clog2(ANODES);

    typedef struct packed {
        logic                  valid;
        logic [3:0]            quality;
        logic [RANK_WIDTH-1:0] rank;
        logic [6:0]            wire_group;
    } candidate_t;

    localparam int RECORD_WIDTH = $bits(candidate_t);

    // Fixed fields of the key, larger is better
    // Closeness is counted down from WINDOW_DEPTH instead of the centre, so
    // that it stays positive at even depths, where the oldest position lies
    // one further from the centre than the newest.
    function automatic int fixed_key(int anode);
        int position;
        int distance;
        position = anode / 2;
        distance = position > CENTRE ? position - CENTRE : CENTRE - position;
        return ((WINDOW_DEPTH - distance) * WINDOW_DEPTH + WINDOW_DEPTH - 1 - position) * 2 + 1 - anode % 2;
    endfunction

    function automatic int anode_of_rank(int rank);
        int better;
        int found;
        found = 0;
        for (int anode = 0; anode < ANODES; anode++) begin
            better = 0;
            for (int other = 0; other < ANODES; other++) begin
                if (fixed_key(other) > fixed_key(anode)) begin
                    better++;
                end
            end
            if (better == rank) begin
                found = anode;
            end
        end
        return found;
    endfunction

    // Pairs in rank order
    candidate_t [ANODES-1:0] ranked;
    logic [ANODES-1:0][3:0]  rank_position;

    for (genvar r = 0; r < ANODES; r++) begin : g_rank
        localparam int ANODE = anode_of_rank(r);

        assign ranked[r] = {pair_valid[ANODE], pair_quality[ANODE], RANK_WIDTH'(r), wire_group[ANODE]};
        assign rank_position[r] = 4'(ANODE / 2);
    end

    // Best two of each half
    candidate_t next_front_best;
    candidate_t next_front_second;
    candidate_t next_back_best;
    candidate_t next_back_second;

    matcher_group_best_two #(
        .SIZE(WINDOW_DEPTH),
        .RECORD_WIDTH(RECORD_WIDTH)
    ) u_front (
        .candidate(ranked[WINDOW_DEPTH-1:0]),
        .best(next_front_best),
        .second(next_front_second)
    );

    matcher_group_best_two #(
        .SIZE(WINDOW_DEPTH),
        .RECORD_WIDTH(RECORD_WIDTH)
    ) u_back (
        .candidate(ranked[ANODES-1:WINDOW_DEPTH]),
        .best(next_back_best),
        .second(next_back_second)
    );

    // Stage 3 register
    candidate_t front_best;
    candidate_t front_second;
    candidate_t back_best;
    candidate_t back_second;

    always_ff @(posedge clk_bx) begin
        front_best <= next_front_best;
        front_second <= next_front_second;
        back_best <= next_back_best;
        back_second <= next_back_second;
    end

    // Merge of the halves
    // The front half wins every tie, because its anodes come first in the list.
    logic [4:0] front_best_key;
    logic [4:0] front_second_key;
    logic [4:0] back_best_key;
    logic [4:0] back_second_key;

    assign front_best_key = {front_best.valid, front_best.quality};
    assign front_second_key = {front_second.valid, front_second.quality};
    assign back_best_key = {back_best.valid, back_best.quality};
    assign back_second_key = {back_second.valid, back_second.quality};

    candidate_t next_best;
    candidate_t next_second;

    always_comb begin
        if (front_best_key >= back_best_key) begin
            next_best = front_best;
            if (front_second_key >= back_best_key) begin
                next_second = front_second;
            end else begin
                next_second = back_best;
            end
        end else begin
            next_best = back_best;
            if (front_best_key >= back_second_key) begin
                next_second = front_best;
            end else begin
                next_second = back_second;
            end
        end
    end

    // Stage 4 register
    candidate_t best;
    candidate_t second;

    always_ff @(posedge clk_bx) begin
        best <= next_best;
        second <= next_second;
    end

    // Rank to window position
    always_comb begin
        best_position = '0;
        second_position = '0;
        for (int r = 0; r < ANODES; r++) begin
            best_position |= {4{best.rank == RANK_WIDTH'(r)}} & rank_position[r];
            second_position |= {4{second.rank == RANK_WIDTH'(r)}} & rank_position[r];
        end
    end

    assign best_valid = best.valid;
    assign best_quality = best.quality;
    assign best_rank = best.rank;
    assign best_wire_group = best.wire_group;
    assign second_valid = second.valid;
    assign second_quality = second.quality;
    assign second_wire_group = second.wire_group;

endmodule
