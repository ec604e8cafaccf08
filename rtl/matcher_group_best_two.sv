// Best and second-best of a group of candidates in rank order, where each
// record has {valid, quality} in its top five bits. Every candidate is
// compared with every other and the lower index wins a tie, so the order is
// total. The best beats all others and the second-best beats all but the
// best, and both are taken by AND-OR selection on one-hot selects.
module matcher_group_best_two #(
    parameter int SIZE = 7,
    parameter int RECORD_WIDTH = 16
) (
    input  logic [SIZE-1:0][RECORD_WIDTH-1:0] candidate,
    output logic [RECORD_WIDTH-1:0]           best,
    output logic [RECORD_WIDTH-1:0]           second
);

    // Comparison matrix
    // beats[i][k] is set when candidate i ranks above candidate k. The
    // diagonal is set too, so that a row reduces with a plain AND.
    logic [SIZE-1:0][4:0]      key;
    logic [SIZE-1:0][SIZE-1:0] beats;

    for (genvar i = 0; i < SIZE; i++) begin : g_row
        assign key[i] = candidate[i][RECORD_WIDTH-1 -: 5];

        for (genvar k = 0; k < SIZE; k++) begin : g_column
            if (i < k) begin : g_compare
                assign beats[i][k] = key[i] >= key[k];
            end else if (i > k) begin : g_mirror
                assign beats[i][k] = !beats[k][i];
            end else begin : g_self
                assign beats[i][k] = 1'b1;
            end
        end
    end

    // One-hot selects
    logic [SIZE-1:0] best_select;
    logic [SIZE-1:0] second_select;

    for (genvar i = 0; i < SIZE; i++) begin : g_select
        assign best_select[i] = &beats[i];
        assign second_select[i] = !best_select[i] && (&(beats[i] | best_select));
    end

    // Selection
    always_comb begin
        best = '0;
        second = '0;
        for (int i = 0; i < SIZE; i++) begin
            best |= {RECORD_WIDTH{best_select[i]}} & candidate[i];
            second |= {RECORD_WIDTH{second_select[i]}} & candidate[i];
        end
    end

endmodule
