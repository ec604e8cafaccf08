// Register ring node, its crossing into clk_bx and the configuration banks.
module ring_control (
    input  logic         clk_bx,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         test_mode,
    input  logic [7:0]   ring_data_in,
    input  logic         ring_strobe_in,
    output logic [7:0]   ring_data_out,
    output logic         ring_strobe_out,
    input  logic         bx_boundary,
    input  logic         aligned,
    input  logic         phase_error_event,
    output logic [11:0]  anode_delay,
    output logic [3:0]   delay_load,
    output logic [3:0]   active_bank,
    output logic [3:0]   map_valid,
    output logic [3:0]   access_enable,
    output logic         access_write,
    output logic [7:0]   access_address,
    output logic [31:0]  access_write_data,
    input  logic [127:0] access_read_data
);

    // ring_clk to clk_bx
    logic        request;
    logic [1:0]  held_command;
    logic [8:0]  held_address;
    logic [31:0] held_data;
    logic        reset_confirm;

    // clk_bx to ring_clk
    logic        acknowledge;
    logic [31:0] result_data;
    logic        bx_active;
    logic        reset_flag;

    // map access
    logic        map_start;
    logic        map_write;
    logic [8:0]  map_address;
    logic        map_done;
    logic [31:0] map_read_data;

    ring_node u_ring_node (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_data_in(ring_data_in),
        .ring_strobe_in(ring_strobe_in),
        .ring_data_out(ring_data_out),
        .ring_strobe_out(ring_strobe_out),
        .request(request),
        .held_command(held_command),
        .held_address(held_address),
        .held_data(held_data),
        .acknowledge(acknowledge),
        .result_data(result_data),
        .bx_active(bx_active),
        .reset_flag(reset_flag),
        .reset_confirm(reset_confirm)
    );

    config_bank u_config_bank (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bx_boundary(bx_boundary),
        .aligned(aligned),
        .phase_error_event(phase_error_event),
        .request(request),
        .held_command(held_command),
        .held_address(held_address),
        .held_data(held_data),
        .reset_confirm(reset_confirm),
        .acknowledge(acknowledge),
        .result_data(result_data),
        .bx_active(bx_active),
        .reset_flag(reset_flag),
        .map_start(map_start),
        .map_write(map_write),
        .map_address(map_address),
        .map_write_data(access_write_data),
        .map_done(map_done),
        .map_read_data(map_read_data),
        .anode_delay(anode_delay),
        .delay_load(delay_load),
        .active_bank(active_bank),
        .map_valid(map_valid)
    );

    map_access u_map_access (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .start(map_start),
        .write(map_write),
        .address(map_address),
        .active_bank(active_bank),
        .done(map_done),
        .read_word(map_read_data),
        .access_enable(access_enable),
        .access_write(access_write),
        .access_address(access_address),
        .access_read_data(access_read_data)
    );

endmodule
