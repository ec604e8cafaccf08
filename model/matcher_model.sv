// Reference model of the matcher: anode window, pairing and best-two selection.
package matcher_model_pkg;

    parameter int WINDOW_DEPTH = 9;
    localparam int CENTRE = (WINDOW_DEPTH - 1) / 2;
    localparam int ANODES = 2 * WINDOW_DEPTH;

    typedef struct packed {
        logic        map_valid;
        logic [31:0] range1;
        logic [10:0] anode1;
        logic [31:0] range0;
        logic [10:0] anode0;
    } window_entry_t;

    // Element p is window position p, position 0 holds the newest event
    typedef window_entry_t [WINDOW_DEPTH-1:0] window_t;

    // Window after rst_n, every position empty
    function automatic window_t window_empty();
        return '0;
    endfunction

    // Anode pair, ranges and map_valid of one event word
    function automatic window_entry_t window_entry(logic [135:0] event_data);
        window_entry_t entry;
        entry.anode0 = event_data[78:68];
        entry.range0 = event_data[67:36];
        entry.anode1 = event_data[89:79];
        entry.range1 = event_data[121:90];
        entry.map_valid = event_data[134];
        return entry;
    endfunction

    // Window after an accepted event: clear when asked, then shift into position 0
    function automatic window_t window_shift(window_t window, logic [135:0] event_data);
        window_t shifted;
        shifted = event_data[135] ? window_empty() : window;
        for (int position = WINDOW_DEPTH - 1; position > 0; position--)
            shifted[position] = shifted[position-1];
        shifted[0] = window_entry(event_data);
        return shifted;
    endfunction

    // Range check for the cathode's own section, empty when low > high
    function automatic bit in_range(logic [17:0] cathode, logic [31:0] range_word);
        logic [7:0] half_strip;
        logic [7:0] low;
        logic [7:0] high;
        half_strip = cathode[12:5];
        low = cathode[13] ? range_word[23:16] : range_word[7:0];
        high = cathode[13] ? range_word[31:24] : range_word[15:8];
        return half_strip >= low && half_strip <= high;
    endfunction

    // Pair quality with closeness bonus and accelerator halving
    function automatic int pair_quality(logic [17:0] cathode, logic [10:0] anode, int position);
        int distance;
        int bonus;
        int raw;
        distance = position > CENTRE ? position - CENTRE : CENTRE - position;
        bonus = distance == 0 ? 2 : (distance == 1 ? 1 : 0);
        raw = int'(cathode[16:14]) + int'(anode[9:8]) + bonus;
        return anode[7] ? raw / 2 : raw;
    endfunction

    // Ranking key of cathode and window anode j, or -1 when they don't pair
    function automatic int pair_key(window_t window, logic [17:0] cathode, int j);
        int position;
        int distance;
        logic [10:0] anode;
        logic [31:0] range_word;
        position = j / 2;
        anode = (j % 2 == 1) ? window[position].anode1 : window[position].anode0;
        range_word = (j % 2 == 1) ? window[position].range1 : window[position].range0;
        if (!cathode[17] || !anode[10] || !window[position].map_valid || !in_range(cathode, range_word))
            return -1;
        distance = position > CENTRE ? position - CENTRE : CENTRE - position;

        // Fields: quality, closeness, newer BX, lower index. The offset of 16 keeps closeness positive at any depth
        return pair_quality(cathode, anode, position) * 4096
             + (CENTRE - distance + 16) * 64
             + (WINDOW_DEPTH - 1 - position) * 2
             + (1 - j % 2);
    endfunction

    // One valid LCT word
    function automatic logic [31:0] lct_word(int quality, logic [10:0] anode, logic [17:0] cathode,
                                             int position, logic [1:0] bx_low);
        logic [3:0] quality_field;
        logic [3:0] position_field;
        quality_field = quality[3:0];
        position_field = position[3:0];

        // section, half-strip, pattern and bend are cathode bits 13:0 in order
        return {1'b1, quality_field, anode[6:0], cathode[13:0], position_field, bx_low};
    endfunction

    // LCT word of cathode and window anode j
    function automatic logic [31:0] pair_lct(window_t window, logic [17:0] cathode, int j, logic [1:0] bx_low);
        logic [10:0] anode;
        anode = (j % 2 == 1) ? window[j/2].anode1 : window[j/2].anode0;
        return lct_word(pair_quality(cathode, anode, j / 2), anode, cathode, j / 2, bx_low);
    endfunction

    // Result {LCT1, LCT0} of a window and two cathodes
    function automatic logic [63:0] pair_result(window_t window, logic [17:0] cathode0, logic [17:0] cathode1,
                                                logic [1:0] bx_low);
        logic [17:0] cathode [2];
        int best_key [2];
        int best_anode [2];
        int second_key [2];
        int second_anode [2];
        int winner;
        int other;
        int other_anode;
        logic [31:0] lct0;
        logic [31:0] lct1;
        cathode[0] = cathode0;
        cathode[1] = cathode1;

        // best and second-best anode of each cathode
        for (int c = 0; c < 2; c++) begin
            best_key[c] = -1;
            best_anode[c] = -1;
            second_key[c] = -1;
            second_anode[c] = -1;
            for (int j = 0; j < ANODES; j++) begin
                int key;
                key = pair_key(window, cathode[c], j);
                if (key > best_key[c]) begin
                    second_key[c] = best_key[c];
                    second_anode[c] = best_anode[c];
                    best_key[c] = key;
                    best_anode[c] = j;
                end else if (key > second_key[c]) begin
                    second_key[c] = key;
                    second_anode[c] = j;
                end
            end
        end

        // LCT0, cathode 0 on equal keys
        if (best_key[0] < 0 && best_key[1] < 0)
            return '0;
        winner = best_key[0] >= best_key[1] ? 0 : 1;
        other = 1 - winner;
        lct0 = pair_lct(window, cathode[winner], best_anode[winner], bx_low);

        // LCT1 from the other cathode, never on LCT0's anode
        other_anode = best_anode[other] != best_anode[winner] ? best_anode[other] : second_anode[other];
        lct1 = other_anode >= 0 ? pair_lct(window, cathode[other], other_anode, bx_low) : '0;
        return {lct1, lct0};
    endfunction

    // pair_result for an event word, on the window that already holds its anodes
    function automatic logic [63:0] event_result(window_t window, logic [135:0] event_data);
        return pair_result(window, event_data[17:0], event_data[35:18], event_data[123:122]);
    endfunction

    // Shifts the window in place for an accepted event and gives its result
    task automatic accept_event(inout window_t window, input logic [135:0] event_data, output logic [63:0] result);
        window = window_shift(window, event_data);
        result = event_result(window, event_data);
    endtask

endpackage
