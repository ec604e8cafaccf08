// Reference model of the correlator top level, by clk_bx cycle and by ring_clk cycle.
package correlator_model_pkg;

    import matcher_model_pkg::*;

    localparam int CHAMBERS = 4;
    localparam int LCT0_CYCLE = 11;
    localparam int LCT1_CYCLE = 12;
    localparam int DELAY_ENTRIES = 8;

    // register addresses
    localparam logic [15:0] STATUS_ADDRESS = 16'h0000;
    localparam logic [15:0] SWAP_ADDRESS = 16'h0001;
    localparam logic [15:0] DELAY_ADDRESS = 16'h0010;

    // ring commands
    localparam logic [7:0] REGISTER_WRITE = 8'h01;
    localparam logic [7:0] REGISTER_READ = 8'h02;
    localparam logic [7:0] MAP_WRITE = 8'h03;
    localparam logic [7:0] MAP_READ = 8'h04;
    localparam logic [7:0] COLLECT = 8'h05;

    // status byte
    localparam logic [7:0] STATUS_DONE = 8'h01;
    localparam logic [7:0] STATUS_BUSY = 8'h02;
    localparam logic [7:0] STATUS_ERROR = 8'h04;

    function automatic bit is_config_register(logic [15:0] address);
        return address == STATUS_ADDRESS || address == SWAP_ADDRESS
            || (address >= DELAY_ADDRESS && address < DELAY_ADDRESS + CHAMBERS);
    endfunction

    // Contents of the four maps as far as the bench has written them
    class map_memory;
        logic [31:0] word [CHAMBERS][256];
        bit known [CHAMBERS][256];

        function new();
            for (int chamber = 0; chamber < CHAMBERS; chamber++)
                for (int address = 0; address < 256; address++) begin
                    word[chamber][address] = '0;
                    known[chamber][address] = 0;
                end
        endfunction

        function void write(int chamber, int address, logic [31:0] data);
            word[chamber][address] = data;
            known[chamber][address] = 1;
        endfunction

        function void forget(int chamber, int address);
            known[chamber][address] = 0;
        endfunction
    endclass

    // clk_bx side of the top. Each object is one possible history; the
    // bench keeps several while a ring command may take effect at more
    // than one BX boundary.
    class correlator_model;
        map_memory memory;

        bit aligned;
        bit last_phase_a;
        logic [11:0] bx;
        bit phase_error;
        logic [2:0] delay [CHAMBERS];
        bit bank [CHAMBERS];
        bit map_valid [CHAMBERS];
        logic [21:0] anode_history [CHAMBERS][DELAY_ENTRIES];
        bit window_clear [CHAMBERS];
        window_t window [CHAMBERS];
        logic [31:0] future [LCT1_CYCLE+1][CHAMBERS];

        // bench bookkeeping
        bit applied;
        bit unknown_range;
        int unknown_chamber;
        int unknown_address;

        function new(map_memory memory);
            this.memory = memory;
            for (int offset = 0; offset <= LCT1_CYCLE; offset++)
                for (int chamber = 0; chamber < CHAMBERS; chamber++)
                    future[offset][chamber] = '0;
            reset_state();
            applied = 0;
            unknown_range = 0;
            unknown_chamber = 0;
            unknown_address = 0;
        endfunction

        function correlator_model copy();
            correlator_model other;
            other = new(memory);
            other.aligned = aligned;
            other.last_phase_a = last_phase_a;
            other.bx = bx;
            other.phase_error = phase_error;
            other.delay = delay;
            other.bank = bank;
            other.map_valid = map_valid;
            other.anode_history = anode_history;
            other.window_clear = window_clear;
            other.window = window;
            other.future = future;
            other.applied = applied;
            other.unknown_range = unknown_range;
            other.unknown_chamber = unknown_chamber;
            other.unknown_address = unknown_address;
            return other;
        endfunction

        function bit same_state(correlator_model other);
            if (aligned != other.aligned || last_phase_a != other.last_phase_a || bx != other.bx
                || phase_error != other.phase_error)
                return 0;
            for (int chamber = 0; chamber < CHAMBERS; chamber++) begin
                if (delay[chamber] != other.delay[chamber] || bank[chamber] != other.bank[chamber]
                    || map_valid[chamber] != other.map_valid[chamber]
                    || window_clear[chamber] != other.window_clear[chamber]
                    || window[chamber] != other.window[chamber])
                    return 0;
                for (int entry = 0; entry < DELAY_ENTRIES; entry++)
                    if (anode_history[chamber][entry] != other.anode_history[chamber][entry])
                        return 0;
                for (int offset = 0; offset <= LCT1_CYCLE; offset++)
                    if (future[offset][chamber] != other.future[offset][chamber])
                        return 0;
            end
            return 1;
        endfunction

        // Cheap signature, so that only likely duplicates are compared in full
        function int signature();
            int value;
            value = {19'b0, aligned, last_phase_a, bx} ^ (phase_error << 14);
            for (int chamber = 0; chamber < CHAMBERS; chamber++) begin
                value = value * 31 + int'(delay[chamber]) + (bank[chamber] << 3) + (map_valid[chamber] << 4);
                value = value * 31 + int'(anode_history[chamber][0]);
                value = value * 31 + int'(window[chamber][0].range0) + int'(window[chamber][1].anode0);
                for (int offset = 1; offset <= LCT1_CYCLE; offset++)
                    value = value * 7 + int'(future[offset][chamber]);
            end
            return value;
        endfunction

        // Configuration, phase and valid bits as rst_n leaves them
        function void reset_state();
            aligned = 0;
            last_phase_a = 0;
            bx = '0;
            phase_error = 0;
            for (int chamber = 0; chamber < CHAMBERS; chamber++) begin
                delay[chamber] = '0;
                bank[chamber] = 0;
                map_valid[chamber] = 0;
                window_clear[chamber] = 0;
                window[chamber] = window_empty();
                for (int entry = 0; entry < DELAY_ENTRIES; entry++)
                    anode_history[chamber][entry] = '0;
            end
        endfunction

        function void blank_outputs();
            for (int offset = 1; offset <= LCT1_CYCLE; offset++)
                for (int chamber = 0; chamber < CHAMBERS; chamber++)
                    future[offset][chamber] = '0;
        endfunction

        function void clear_delay_line(int chamber);
            for (int entry = 0; entry < DELAY_ENTRIES; entry++)
                anode_history[chamber][entry] = '0;
        endfunction

        function logic [31:0] lct(int chamber);
            return future[0][chamber];
        endfunction

        // Whether the coming cycle may start a BX, the only time a register write or swap lands.
        // Before the first BX0 the phase is unknown, so any cycle may.
        function bit boundary_ahead(bit rst_n, bit bx0);
            if (!rst_n)
                return 0;
            if (!aligned)
                return 1;
            return !last_phase_a || bx0;
        endfunction

        function bit read_register(logic [15:0] address, output logic [31:0] value);
            value = '0;
            if (address == STATUS_ADDRESS) begin
                value[0] = aligned;
                value[1] = phase_error;
                for (int chamber = 0; chamber < CHAMBERS; chamber++) begin
                    value[4 + chamber] = map_valid[chamber];
                    value[8 + chamber] = bank[chamber];
                end
                return 1;
            end
            if (address == SWAP_ADDRESS)
                return 1;
            if (address >= DELAY_ADDRESS && address < DELAY_ADDRESS + CHAMBERS) begin
                value[2:0] = delay[address - DELAY_ADDRESS];
                return 1;
            end
            return 0;
        endfunction

        // Register write at a BX boundary
        function void write_register(logic [15:0] address, logic [31:0] data);
            if (address == STATUS_ADDRESS) begin
                if (data[1])
                    phase_error = 0;
            end else if (address == SWAP_ADDRESS) begin
                for (int chamber = 0; chamber < CHAMBERS; chamber++)
                    if (data[chamber]) begin
                        bank[chamber] = !bank[chamber];
                        map_valid[chamber] = 1;
                    end
            end else if (address >= DELAY_ADDRESS && address < DELAY_ADDRESS + CHAMBERS) begin
                delay[address - DELAY_ADDRESS] = data[2:0];
                clear_delay_line(address - DELAY_ADDRESS);
            end
        endfunction

        function logic [31:0] lookup(int chamber, logic [10:0] anode);
            int address;
            address = {bank[chamber], anode[6:0]};
            if (anode[10] && map_valid[chamber] && !memory.known[chamber][address]) begin
                unknown_range = 1;
                unknown_chamber = chamber;
                unknown_address = address;
            end
            return memory.known[chamber][address] ? memory.word[chamber][address] : '0;
        endfunction

        function logic [135:0] event_word(int chamber, logic [35:0] cathodes);
            logic [21:0] pair;
            logic [10:0] anode0;
            logic [10:0] anode1;
            pair = anode_history[chamber][delay[chamber]];
            anode0 = pair[10:0];
            anode1 = pair[21:11];
            return {window_clear[chamber], map_valid[chamber], bx,
                    lookup(chamber, anode1), anode1, anode0, lookup(chamber, anode0),
                    cathodes[35:18], cathodes[17:0]};
        endfunction

        // One clk_bx cycle with the pins as sampled at its closing edge
        function void step(bit rst_n, bit bx0, logic [CHAMBERS-1:0] valid, logic [CHAMBERS-1:0][35:0] data);
            bit phase_a;
            logic [135:0] event_data;
            logic [63:0] result;

            if (!rst_n) begin
                reset_state();
                blank_outputs();
                shift();
                return;
            end

            // phase and BX counter
            if (!aligned) begin
                if (!bx0) begin
                    shift();
                    return;
                end
                aligned = 1;
                phase_a = 1;
                bx = '0;
            end else begin
                phase_a = !last_phase_a;
                if (bx0 && !phase_a) begin
                    // Realign on a BX0 in phase B. Events in flight are
                    // dropped, and so are the anodes of the old phase in
                    // the delay lines and windows.
                    phase_error = 1;
                    phase_a = 1;
                    bx = '0;
                    blank_outputs();
                    for (int chamber = 0; chamber < CHAMBERS; chamber++) begin
                        clear_delay_line(chamber);
                        window_clear[chamber] = 1;
                    end
                end else if (phase_a) begin
                    bx = bx0 ? 12'd0 : bx + 12'd1;
                end
            end

            // anode half into the delay line, cathode half makes the event
            for (int chamber = 0; chamber < CHAMBERS; chamber++) begin
                if (phase_a) begin
                    for (int entry = DELAY_ENTRIES - 1; entry > 0; entry--)
                        anode_history[chamber][entry] = anode_history[chamber][entry-1];
                    anode_history[chamber][0] = valid[chamber] ? data[chamber][21:0] : '0;
                end else begin
                    event_data = event_word(chamber, valid[chamber] ? data[chamber] : '0);
                    window[chamber] = window_shift(window[chamber], event_data);
                    result = event_result(window[chamber], event_data);
                    window_clear[chamber] = 0;
                    future[LCT0_CYCLE][chamber] = result[31:0];
                    future[LCT1_CYCLE][chamber] = result[63:32];
                end
            end
            last_phase_a = phase_a;
            shift();
        endfunction

        function void shift();
            for (int offset = 0; offset < LCT1_CYCLE; offset++)
                future[offset] = future[offset+1];
            for (int chamber = 0; chamber < CHAMBERS; chamber++)
                future[LCT1_CYCLE][chamber] = '0;
        endfunction
    endclass

    // Ring node framing. Every input byte is classified once its run is
    // known, and the output two cycles later is checked against it.
    typedef enum int {
        BYTE_IDLE,
        BYTE_RESET,
        BYTE_FRAME,
        BYTE_LOOSE,
        BYTE_PENDING
    } byte_class_t;

    typedef struct {
        bit ring_rst_n;
        bit strobe;
        logic [7:0] data;
        byte_class_t kind;
        int index;
        logic [7:0] hop;
        bit collect;
    } ring_byte_t;

    typedef struct {
        int cycle;
        logic [7:0] command;
        logic [15:0] address;
        logic [31:0] data;
    } ring_frame_t;

    class ring_node_model;
        ring_byte_t input_byte [int];
        int cycle;
        bit previous_strobe;
        bit run_genuine;
        bit run_open;
        int run_start;
        int run_length;
        ring_frame_t executed [$];

        function new();
            cycle = 0;
            previous_strobe = 0;
            run_genuine = 0;
            run_open = 0;
            run_start = 0;
            run_length = 0;
        endfunction

        function void classify_run(byte_class_t kind);
            logic [7:0] hop;
            logic [7:0] command;
            hop = input_byte[run_start].data;
            command = run_length > 1 ? input_byte[run_start + 1].data : 8'h00;
            for (int index = 0; index < run_length && index < 8; index++) begin
                input_byte[run_start + index].kind = kind;
                input_byte[run_start + index].index = index;
                input_byte[run_start + index].hop = hop;
                input_byte[run_start + index].collect = kind == BYTE_FRAME && hop == 8'd1 && command == COLLECT;
            end
        endfunction

        // One ring_clk cycle with the pins as sampled at its closing edge
        function void step(bit ring_rst_n, bit strobe, logic [7:0] data);
            ring_byte_t entry;
            entry.ring_rst_n = ring_rst_n;
            entry.strobe = strobe;
            entry.data = data;
            entry.kind = BYTE_PENDING;
            entry.index = 0;
            entry.hop = '0;
            entry.collect = 0;
            input_byte[cycle] = entry;

            if (!ring_rst_n) begin
                input_byte[cycle].kind = BYTE_RESET;
                if (run_open && run_genuine && run_length < 8)
                    classify_run(BYTE_LOOSE);
                run_open = 0;
                run_genuine = 0;
            end else if (strobe) begin
                if (!previous_strobe) begin
                    run_open = 1;
                    run_genuine = 1;
                    run_start = cycle;
                    run_length = 0;
                end else if (!run_open) begin
                    // a run that started before the reset ended
                    run_open = 1;
                    run_genuine = 0;
                    run_start = cycle;
                    run_length = 0;
                end
                if (run_genuine && run_length < 8) begin
                    run_length++;
                    if (run_length == 8) begin
                        classify_run(BYTE_FRAME);
                        if (input_byte[run_start].data == 8'd1) begin
                            ring_frame_t frame;
                            frame.cycle = cycle;
                            frame.command = input_byte[run_start + 1].data;
                            frame.address = {input_byte[run_start + 2].data, input_byte[run_start + 3].data};
                            frame.data = {input_byte[run_start + 4].data, input_byte[run_start + 5].data,
                                          input_byte[run_start + 6].data, input_byte[run_start + 7].data};
                            executed.push_back(frame);
                        end
                    end
                end else begin
                    input_byte[cycle].kind = BYTE_LOOSE;
                    input_byte[cycle].index = 8;
                end
            end else begin
                if (run_open && run_genuine && run_length < 8)
                    classify_run(BYTE_LOOSE);
                run_open = 0;
                run_genuine = 0;
                input_byte[cycle].kind = BYTE_IDLE;
            end
            previous_strobe = strobe;
            cycle++;
        endfunction

        // Whether the output of cycle output_cycle can be judged yet
        function bit ready(int output_cycle);
            int source;
            source = output_cycle - 2;
            if (source < 0 || !input_byte.exists(source) || !input_byte.exists(output_cycle - 1))
                return 0;
            return input_byte[source].kind != BYTE_PENDING || !input_byte[output_cycle - 1].ring_rst_n;
        endfunction

        // Expected output: exact value, or one of idle and the raw byte, or a collect slot
        function void expectation(int output_cycle, output bit exact_ok, output bit [8:0] exact,
                                  output bit idle_ok, output bit raw_ok, output bit [8:0] raw,
                                  output bit collect_slot, output int slot);
            ring_byte_t source;
            source = input_byte[output_cycle - 2];
            exact_ok = 0;
            exact = '0;
            idle_ok = 0;
            raw_ok = 0;
            raw = {source.strobe, source.data};
            collect_slot = 0;
            slot = source.index;
            if (!input_byte[output_cycle - 1].ring_rst_n) begin
                idle_ok = 1;
                return;
            end
            case (source.kind)
                BYTE_IDLE: idle_ok = 1;
                BYTE_RESET: idle_ok = 1;
                BYTE_LOOSE: begin
                    // A run that began in ring_rst_n, and bytes after the
                    // eighth, are forwarded as they came.
                    if (source.index == 8) begin
                        exact_ok = 1;
                        exact = raw;
                    end else begin
                        idle_ok = 1;
                        raw_ok = 1;
                        if (source.index == 0) begin
                            exact_ok = 1;
                            exact = {1'b1, source.hop == 8'd0 ? 8'd0 : source.hop - 8'd1};
                        end
                    end
                end
                BYTE_FRAME: begin
                    exact_ok = 1;
                    if (source.index == 0)
                        exact = {1'b1, source.hop == 8'd0 ? 8'd0 : source.hop - 8'd1};
                    else if (source.collect && source.index >= 2) begin
                        exact_ok = 0;
                        collect_slot = 1;
                    end else
                        exact = raw;
                end
                default: idle_ok = 1;
            endcase
        endfunction

        function void forget(int before_cycle);
            int key;
            if (input_byte.first(key))
                while (key < before_cycle) begin
                    input_byte.delete(key);
                    if (!input_byte.first(key))
                        break;
                end
        endfunction
    endclass

endpackage
