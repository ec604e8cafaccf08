// clk_bx end of the ring handshake and the configuration registers. A request
// from the ring is copied on acceptance, then executed at the next BX boundary
// (register access) or by one SRAM port 0 access, and acknowledged. The reset
// flag tells the ring side about every rst_n, however short, and nothing is
// accepted until the ring side has confirmed it and released the confirmation.
module config_bank (
    input  logic        clk_bx,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        bx_boundary,
    input  logic        aligned,
    input  logic        phase_error_event,

    // ring side
    input  logic        request,
    input  logic [1:0]  held_command,
    input  logic [8:0]  held_address,
    input  logic [31:0] held_data,
    input  logic        reset_confirm,
    output logic        acknowledge,
    output logic [31:0] result_data,
    output logic        bx_active,
    output logic        reset_flag,

    // map access
    output logic        map_start,
    output logic        map_write,
    output logic [8:0]  map_address,
    output logic [31:0] map_write_data,
    input  logic        map_done,
    input  logic [31:0] map_read_data,

    // configuration
    output logic [11:0] anode_delay,
    output logic [3:0]  delay_load,
    output logic [3:0]  active_bank,
    output logic [3:0]  map_valid
);

    // handshake synchronisers
    logic request_sync;
    logic confirm_sync;

    synchronizer #(.RESET_VALUE(1'b0)) u_request_sync (
        .clk(clk_bx),
        .rst_n(rst_n),
        .async_in(request),
        .sync_out(request_sync)
    );

    // Resets to 1 so that a confirmation still standing from an earlier
    // reset is seen to fall before the flag is raised again.
    synchronizer #(.RESET_VALUE(1'b1)) u_confirm_sync (
        .clk(clk_bx),
        .rst_n(rst_n),
        .async_in(reset_confirm),
        .sync_out(confirm_sync)
    );

    // reset flag
    // The flag follows its own four-phase cycle against the confirmation. It
    // is held low in reset and raised only once the confirmation is low, so a
    // second short reset cannot hide inside the previous cycle.
    logic reset_pending;

    always_ff @(posedge clk_bx) begin
        bx_active <= rst_n;
        if (!rst_n) begin
            reset_pending <= 1'b1;
            reset_flag <= 1'b0;
        end else if (reset_flag) begin
            if (confirm_sync) begin
                reset_flag <= 1'b0;
            end
        end else if (reset_pending && !confirm_sync) begin
            reset_flag <= 1'b1;
            reset_pending <= 1'b0;
        end
    end

    // command sequencing
    typedef enum logic [1:0] {
        IDLE,
        REGISTER_WAIT,
        MAP_START,
        MAP_WAIT
    } command_state_t;

    command_state_t state;
    logic           ready;
    logic           accept;
    logic           finish;
    logic           copy_write;
    logic [8:0]     copy_address;
    logic [31:0]    copy_data;

    assign ready = !reset_pending && !reset_flag && !confirm_sync;
    assign accept = (state == IDLE) && !acknowledge && request_sync && ready;
    assign finish = ((state == REGISTER_WAIT) && bx_boundary) || ((state == MAP_WAIT) && map_done);

    always_ff @(posedge clk_bx) begin
        if (accept) begin
            copy_write <= held_command[0];
            copy_address <= held_address;
        end
    end

    always_ff @(posedge clk_bx) begin
        if (!rst_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            copy_data <= 32'd0;
        end else begin
            if (accept) begin
                copy_data <= held_data;
                if (held_command[1]) begin
                    state <= MAP_START;
                end else begin
                    state <= REGISTER_WAIT;
                end
            end

            if (state == MAP_START) begin
                state <= MAP_WAIT;
            end

            // A command given up by a ring reset still runs. It finishes long
            // before the ring side can raise a new request (a whole frame
            // later), so its acknowledge is a one-cycle pulse that nothing takes.
            if (finish) begin
                state <= IDLE;
                acknowledge <= 1'b1;
            end

            if (acknowledge && !request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    assign map_start = (state == MAP_START);
    assign map_write = copy_write;
    assign map_address = copy_address;
    assign map_write_data = copy_data;

    // register decode
    logic       register_cycle;
    logic       bank_write;
    logic       swap_write;
    logic       status_write;
    logic [3:0] delay_write;

    assign register_cycle = (state == REGISTER_WAIT) && bx_boundary;
    assign bank_write = register_cycle && copy_write;
    assign swap_write = bank_write && !copy_address[4] && copy_address[0];
    assign status_write = bank_write && !copy_address[4] && !copy_address[0];

    always_comb begin
        for (int chamber = 0; chamber < 4; chamber++) begin
            delay_write[chamber] = bank_write && copy_address[4] && (copy_address[1:0] == chamber[1:0]);
        end
    end

    assign delay_load = delay_write;

    // gated configuration registers
    logic bank_clock;

    clock_gate u_bank_gate (
        .clk(clk_bx),
        .enable(!rst_n || bank_write),
        .test_enable(test_mode),
        .gated_clk(bank_clock)
    );

    always_ff @(posedge bank_clock) begin
        if (!rst_n) begin
            anode_delay <= 12'd0;
            active_bank <= 4'd0;
            map_valid <= 4'd0;
        end else begin
            for (int chamber = 0; chamber < 4; chamber++) begin
                if (delay_write[chamber]) begin
                    anode_delay[3 * chamber +: 3] <= copy_data[2:0];
                end
            end
            if (swap_write) begin
                active_bank <= active_bank ^ copy_data[3:0];
                map_valid <= map_valid | copy_data[3:0];
            end
        end
    end

    // sticky phase error
    // A new event wins over a clear in the same cycle.
    logic phase_error;

    always_ff @(posedge clk_bx) begin
        if (!rst_n) begin
            phase_error <= 1'b0;
        end else if (phase_error_event) begin
            phase_error <= 1'b1;
        end else if (status_write && copy_data[1]) begin
            phase_error <= 1'b0;
        end
    end

    // read data
    logic [31:0] register_value;

    always_comb begin
        register_value = 32'd0;
        if (copy_address[4]) begin
            register_value[2:0] = anode_delay[3 * copy_address[1:0] +: 3];
        end else if (!copy_address[0]) begin
            register_value[11:0] = {active_bank, map_valid, 2'b00, phase_error, aligned};
        end
    end

    always_ff @(posedge clk_bx) begin
        if (register_cycle && !copy_write) begin
            result_data <= register_value;
        end else if ((state == MAP_WAIT) && map_done && !copy_write) begin
            result_data <= map_read_data;
        end
    end

endmodule
