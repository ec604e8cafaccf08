// Register ring node on ring_clk. Every byte passes through two registers, so
// it leaves exactly two cycles after it arrives, and the hop count and the
// collect fields are substituted between the two. A frame whose hop count
// reaches zero here is decided on its eighth byte, and an accepted command is
// held for the clk_bx side behind a four-phase request and acknowledge.
module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_data_in,
    input  logic        ring_strobe_in,
    output logic [7:0]  ring_data_out,
    output logic        ring_strobe_out,

    // clk_bx side
    output logic        request,
    output logic [1:0]  held_command,
    output logic [8:0]  held_address,
    output logic [31:0] held_data,
    input  logic        acknowledge,
    input  logic [31:0] result_data,
    input  logic        bx_active,
    input  logic        reset_flag,
    output logic        reset_confirm
);

    localparam logic [7:0] REGISTER_WRITE = 8'h01;
    localparam logic [7:0] MAP_WRITE = 8'h03;
    localparam logic [7:0] MAP_READ = 8'h04;
    localparam logic [7:0] COLLECT = 8'h05;

    // input stage
    // The strobe is sampled in reset as well, so that a frame already running
    // when ring_rst_n ends is not mistaken for a new one. The reset is sampled
    // beside it, so that a byte taken in reset is never forwarded.
    logic [7:0] data_stage;
    logic       strobe_stage;
    logic       reset_stage_n;

    always_ff @(posedge ring_clk) begin
        data_stage <= ring_data_in;
        strobe_stage <= ring_strobe_in;
        reset_stage_n <= ring_rst_n;
    end

    // framing
    logic       strobe_previous;
    logic       frame_open;
    logic [2:0] byte_index;
    logic       first_byte;
    logic       frame_byte;
    logic [2:0] position;

    assign first_byte = strobe_stage && !strobe_previous;
    assign frame_byte = first_byte || (strobe_stage && frame_open);
    assign position = first_byte ? 3'd0 : byte_index;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            strobe_previous <= 1'b1;
            frame_open <= 1'b0;
            byte_index <= 3'd0;
        end else begin
            strobe_previous <= strobe_stage;
            frame_open <= frame_byte && (position != 3'd7);
            byte_index <= position + 3'd1;
        end
    end

    // frame fields
    logic       frame_here;
    logic       frame_capture;
    logic       command_valid;
    logic       command_collect;
    logic [1:0] frame_command;
    logic       address_high_zero;
    logic       command_busy;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            frame_here <= 1'b0;
            frame_capture <= 1'b0;
            command_valid <= 1'b0;
            command_collect <= 1'b0;
            frame_command <= 2'b00;
        end else if (frame_byte) begin
            if (position == 3'd0) begin
                frame_here <= (data_stage == 8'd1);
                frame_capture <= (data_stage == 8'd1) && !command_busy;
            end
            if (position == 3'd1) begin
                command_valid <= (data_stage >= REGISTER_WRITE) && (data_stage <= MAP_READ);
                command_collect <= (data_stage == COLLECT);
                frame_command[1] <= (data_stage == MAP_WRITE) || (data_stage == MAP_READ);
                frame_command[0] <= (data_stage == REGISTER_WRITE) || (data_stage == MAP_WRITE);
            end
        end
    end

    // held command words
    // Written only by a frame that began with no command in flight, so they
    // never change while the request is high.
    always_ff @(posedge ring_clk) begin
        if (frame_byte && frame_capture) begin
            case (position)
                3'd2: begin
                    address_high_zero <= (data_stage == 8'd0);
                    held_address[8] <= data_stage[0];
                end
                3'd3: held_address[7:0] <= data_stage;
                3'd4: held_data[31:24] <= data_stage;
                3'd5: held_data[23:16] <= data_stage;
                3'd6: held_data[15:8] <= data_stage;
                3'd7: held_data[7:0] <= data_stage;
                default: ;
            endcase
        end
    end

    // register address check
    logic register_address_valid;
    logic address_valid;

    assign register_address_valid = address_high_zero
        && (held_address[7:5] == 3'd0)
        && (held_address[3:2] == 2'd0)
        && (held_address[4] || !held_address[1]);
    assign address_valid = frame_command[1] || register_address_valid;

    // handshake synchronisers
    logic acknowledge_sync;
    logic bx_active_sync;
    logic flag_sync;
    logic blocked;

    synchronizer #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .async_in(acknowledge),
        .sync_out(acknowledge_sync)
    );

    synchronizer #(.RESET_VALUE(1'b0)) u_bx_active_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .async_in(bx_active),
        .sync_out(bx_active_sync)
    );

    // Resets to 1, so the confirmation stands while ring_rst_n is asserted and
    // the clk_bx side accepts nothing then.
    synchronizer #(.RESET_VALUE(1'b1)) u_reset_flag_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .async_in(reset_flag),
        .sync_out(flag_sync)
    );

    assign reset_confirm = flag_sync;
    assign blocked = flag_sync || !bx_active_sync;

    // command decision on the eighth byte
    logic decide;
    logic accept;
    logic refuse;

    assign decide = frame_byte && (position == 3'd7) && frame_here && !command_collect;
    assign accept = decide && frame_capture && command_valid && address_valid && !blocked;
    assign refuse = decide && !accept;

    // request side and status
    logic        acknowledged;
    logic        status_done;
    logic        status_error;
    logic [31:0] result;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
            acknowledged <= 1'b0;
            command_busy <= 1'b0;
            status_done <= 1'b0;
            status_error <= 1'b0;
            result <= 32'd0;
        end else begin
            if (accept) begin
                command_busy <= 1'b1;
                held_command <= frame_command;
                status_done <= 1'b0;
                status_error <= 1'b0;
            end else if (refuse) begin
                status_error <= 1'b1;
            end

            // A blocked side drops the request whatever else is held, so a
            // request left high from power-up never reaches the clk_bx side.
            if (blocked) begin
                request <= 1'b0;
            end

            if (command_busy && !acknowledged) begin
                if (blocked) begin
                    command_busy <= 1'b0;
                    status_error <= 1'b1;
                end else if (request && acknowledge_sync) begin
                    request <= 1'b0;
                    acknowledged <= 1'b1;
                    if (!held_command[0]) begin
                        result <= result_data;
                    end
                end else if (!request && !acknowledge_sync) begin
                    request <= 1'b1;
                end
            end

            if (acknowledged && !acknowledge_sync) begin
                acknowledged <= 1'b0;
                command_busy <= 1'b0;
                status_done <= 1'b1;
            end
        end
    end

    // forwarding
    logic [7:0] status;
    logic [7:0] forward_byte;

    assign status = {5'd0, status_error, command_busy, status_done};

    always_comb begin
        forward_byte = data_stage;
        if (frame_byte && (position == 3'd0) && (data_stage != 8'd0)) begin
            forward_byte = data_stage - 8'd1;
        end
        if (frame_byte && frame_here && command_collect) begin
            case (position)
                3'd2: forward_byte = status;
                3'd3: forward_byte = 8'd0;
                3'd4: forward_byte = result[31:24];
                3'd5: forward_byte = result[23:16];
                3'd6: forward_byte = result[15:8];
                3'd7: forward_byte = result[7:0];
                default: ;
            endcase
        end
    end

    logic forward_strobe;

    assign forward_strobe = strobe_stage && reset_stage_n;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_strobe_out <= 1'b0;
            ring_data_out <= 8'd0;
        end else begin
            ring_strobe_out <= forward_strobe;
            ring_data_out <= forward_strobe ? forward_byte : 8'd0;
        end
    end

endmodule
