// Top level of the anode-cathode correlator. Chamber words are captured on the
// west edge, the anode halves are delayed per chamber and their ranges looked
// up in the map SRAMs, and each event goes to its chamber's matcher, through
// the spine stations for the east column. The results come back through the
// spine and the output registers on the east edge as two LCT words per BX.
module correlator (
    input  logic        clk_bx,
    input  logic        rst_n,

    // chambers
    input  logic [35:0] chamber0_data,
    input  logic [35:0] chamber1_data,
    input  logic [35:0] chamber2_data,
    input  logic [35:0] chamber3_data,
    input  logic        chamber0_valid,
    input  logic        chamber1_valid,
    input  logic        chamber2_valid,
    input  logic        chamber3_valid,
    input  logic        chamber_bx0,

    // LCTs
    output logic [31:0] lct0_data,
    output logic [31:0] lct1_data,
    output logic [31:0] lct2_data,
    output logic [31:0] lct3_data,

    // register ring
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_data_in,
    input  logic        ring_strobe_in,
    output logic [7:0]  ring_data_out,
    output logic        ring_strobe_out,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    // chains 4 to 7 are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    logic [3:0][35:0]  chamber_data;
    logic [3:0]        chamber_valid;

    logic              phase_b;
    logic              aligned;
    logic              realign;
    logic              realign_delayed;
    logic              anode_write;
    logic [3:0]        anode_valid;
    logic [3:0][35:0]  cathode_pair;
    logic [11:0]       bx_number;
    logic              window_clear;
    logic              half_select;
    logic              west_event_strobe;

    logic [11:0]       anode_delay;
    logic [3:0]        delay_load;
    logic [3:0]        active_bank;
    logic [3:0]        map_valid;
    logic [3:0]        access_enable;
    logic              access_write;
    logic [7:0]        access_address;
    logic [31:0]       access_write_data;
    logic [3:0][31:0]  access_read_data;

    logic [3:0][21:0]  read_pair;
    logic [3:0][21:0]  anode_pair;
    logic [3:0]        lookup_enable;
    logic [3:0][7:0]   lookup_address;
    logic [3:0][31:0]  lookup_data;
    logic [3:0]        captured_map_valid;

    logic [1:0][135:0] west_event_data;
    logic [1:0][67:0]  east_half_data;
    logic [1:0][135:0] east_event_data;
    logic [1:0]        east_event_strobe;

    logic [3:0][63:0]  result_data;
    logic [3:0]        result_strobe;
    logic [1:0][31:0]  west_lct_word;
    logic [3:0][31:0]  lct_data;

    assign chamber_data = {chamber3_data, chamber2_data, chamber1_data, chamber0_data};
    assign chamber_valid = {chamber3_valid, chamber2_valid, chamber1_valid, chamber0_valid};

    // input region
    input_capture u_capture (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .chamber_data(chamber_data),
        .chamber_valid(chamber_valid),
        .chamber_bx0(chamber_bx0),
        .phase_b(phase_b),
        .aligned(aligned),
        .realign(realign),
        .realign_delayed(realign_delayed),
        .anode_write(anode_write),
        .anode_valid(anode_valid),
        .cathode_pair(cathode_pair),
        .bx_number(bx_number),
        .window_clear(window_clear),
        .half_select(half_select),
        .event_strobe(west_event_strobe)
    );

    ring_control u_ring (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .test_mode(test_mode),
        .ring_data_in(ring_data_in),
        .ring_strobe_in(ring_strobe_in),
        .ring_data_out(ring_data_out),
        .ring_strobe_out(ring_strobe_out),
        .bx_boundary(phase_b),
        .aligned(aligned),
        .phase_error_event(realign_delayed),
        .anode_delay(anode_delay),
        .delay_load(delay_load),
        .active_bank(active_bank),
        .map_valid(map_valid),
        .access_enable(access_enable),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_read_data(access_read_data)
    );

    anode_delay u_delay0 (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .write(anode_write),
        .write_valid(anode_valid[0]),
        .anode_half(chamber0_data[21:0]),
        .delay_load(delay_load[0]),
        .realign(realign),
        .phase_b(phase_b),
        .delay(anode_delay[2:0]),
        .read_pair(read_pair[0]),
        .anode_pair(anode_pair[0])
    );

    anode_delay u_delay1 (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .write(anode_write),
        .write_valid(anode_valid[1]),
        .anode_half(chamber1_data[21:0]),
        .delay_load(delay_load[1]),
        .realign(realign),
        .phase_b(phase_b),
        .delay(anode_delay[5:3]),
        .read_pair(read_pair[1]),
        .anode_pair(anode_pair[1])
    );

    anode_delay u_delay2 (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .write(anode_write),
        .write_valid(anode_valid[2]),
        .anode_half(chamber2_data[21:0]),
        .delay_load(delay_load[2]),
        .realign(realign),
        .phase_b(phase_b),
        .delay(anode_delay[8:6]),
        .read_pair(read_pair[2]),
        .anode_pair(anode_pair[2])
    );

    anode_delay u_delay3 (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .write(anode_write),
        .write_valid(anode_valid[3]),
        .anode_half(chamber3_data[21:0]),
        .delay_load(delay_load[3]),
        .realign(realign),
        .phase_b(phase_b),
        .delay(anode_delay[11:9]),
        .read_pair(read_pair[3]),
        .anode_pair(anode_pair[3])
    );

    // map lookup
    map_lookup u_lookup0 (
        .clk_bx(clk_bx),
        .phase_b(phase_b),
        .active_bank(active_bank[0]),
        .map_valid(map_valid[0]),
        .anode0_valid(read_pair[0][10]),
        .anode0_wire_group(read_pair[0][6:0]),
        .anode1_valid(anode_pair[0][21]),
        .anode1_wire_group(anode_pair[0][17:11]),
        .lookup_enable(lookup_enable[0]),
        .lookup_address(lookup_address[0]),
        .captured_map_valid(captured_map_valid[0])
    );

    map_lookup u_lookup1 (
        .clk_bx(clk_bx),
        .phase_b(phase_b),
        .active_bank(active_bank[1]),
        .map_valid(map_valid[1]),
        .anode0_valid(read_pair[1][10]),
        .anode0_wire_group(read_pair[1][6:0]),
        .anode1_valid(anode_pair[1][21]),
        .anode1_wire_group(anode_pair[1][17:11]),
        .lookup_enable(lookup_enable[1]),
        .lookup_address(lookup_address[1]),
        .captured_map_valid(captured_map_valid[1])
    );

    map_lookup u_lookup2 (
        .clk_bx(clk_bx),
        .phase_b(phase_b),
        .active_bank(active_bank[2]),
        .map_valid(map_valid[2]),
        .anode0_valid(read_pair[2][10]),
        .anode0_wire_group(read_pair[2][6:0]),
        .anode1_valid(anode_pair[2][21]),
        .anode1_wire_group(anode_pair[2][17:11]),
        .lookup_enable(lookup_enable[2]),
        .lookup_address(lookup_address[2]),
        .captured_map_valid(captured_map_valid[2])
    );

    map_lookup u_lookup3 (
        .clk_bx(clk_bx),
        .phase_b(phase_b),
        .active_bank(active_bank[3]),
        .map_valid(map_valid[3]),
        .anode0_valid(read_pair[3][10]),
        .anode0_wire_group(read_pair[3][6:0]),
        .anode1_valid(anode_pair[3][21]),
        .anode1_wire_group(anode_pair[3][17:11]),
        .lookup_enable(lookup_enable[3]),
        .lookup_address(lookup_address[3]),
        .captured_map_valid(captured_map_valid[3])
    );

    map_sram u_sram0 (
        .clk(clk_bx),
        .test_mode(test_mode),
        .lookup_enable(lookup_enable[0]),
        .lookup_address(lookup_address[0]),
        .lookup_data(lookup_data[0]),
        .access_enable(access_enable[0]),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_read_data(access_read_data[0])
    );

    map_sram u_sram1 (
        .clk(clk_bx),
        .test_mode(test_mode),
        .lookup_enable(lookup_enable[1]),
        .lookup_address(lookup_address[1]),
        .lookup_data(lookup_data[1]),
        .access_enable(access_enable[1]),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_read_data(access_read_data[1])
    );

    map_sram u_sram2 (
        .clk(clk_bx),
        .test_mode(test_mode),
        .lookup_enable(lookup_enable[2]),
        .lookup_address(lookup_address[2]),
        .lookup_data(lookup_data[2]),
        .access_enable(access_enable[2]),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_read_data(access_read_data[2])
    );

    map_sram u_sram3 (
        .clk(clk_bx),
        .test_mode(test_mode),
        .lookup_enable(lookup_enable[3]),
        .lookup_address(lookup_address[3]),
        .lookup_data(lookup_data[3]),
        .access_enable(access_enable[3]),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_read_data(access_read_data[3])
    );

    // event words
    event_assembly u_events (
        .clk_bx(clk_bx),
        .phase_b(phase_b),
        .cathode_pair(cathode_pair),
        .anode_pair(anode_pair),
        .map_valid(captured_map_valid),
        .bx_number(bx_number),
        .window_clear(window_clear),
        .lookup_data(lookup_data),
        .west_event_data(west_event_data),
        .east_half_data(east_half_data)
    );

    // partitions, west column 0 and 1, east column 2 and 3
    matcher u_matcher0 (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .event_data(west_event_data[0]),
        .event_strobe(west_event_strobe),
        .result_data(result_data[0]),
        .result_strobe(result_strobe[0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[0]),
        .scan_out(scan_out[0])
    );

    matcher u_matcher1 (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .event_data(west_event_data[1]),
        .event_strobe(west_event_strobe),
        .result_data(result_data[1]),
        .result_strobe(result_strobe[1]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[1]),
        .scan_out(scan_out[1])
    );

    matcher u_matcher2 (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .event_data(east_event_data[0]),
        .event_strobe(east_event_strobe[0]),
        .result_data(result_data[2]),
        .result_strobe(result_strobe[2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[2]),
        .scan_out(scan_out[2])
    );

    matcher u_matcher3 (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .event_data(east_event_data[1]),
        .event_strobe(east_event_strobe[1]),
        .result_data(result_data[3]),
        .result_strobe(result_strobe[3]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[3]),
        .scan_out(scan_out[3])
    );

    assign scan_out[7:4] = 4'b0000;

    // spine, north row (chambers 0 and 2) and south row (1 and 3)
    spine_station u_station_north (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .half_data(east_half_data[0]),
        .half_select(half_select),
        .realign_delayed(realign_delayed),
        .event_data(east_event_data[0]),
        .event_strobe(east_event_strobe[0]),
        .result_data(result_data[0]),
        .result_strobe(result_strobe[0]),
        .lct_word(west_lct_word[0])
    );

    spine_station u_station_south (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .half_data(east_half_data[1]),
        .half_select(half_select),
        .realign_delayed(realign_delayed),
        .event_data(east_event_data[1]),
        .event_strobe(east_event_strobe[1]),
        .result_data(result_data[1]),
        .result_strobe(result_strobe[1]),
        .lct_word(west_lct_word[1])
    );

    // output region
    lct_format u_output (
        .clk_bx(clk_bx),
        .rst_n(rst_n),
        .realign(realign),
        .west_word(west_lct_word),
        .east_result({result_data[3], result_data[2]}),
        .east_result_strobe(result_strobe[3:2]),
        .lct_data(lct_data)
    );

    assign lct0_data = lct_data[0];
    assign lct1_data = lct_data[1];
    assign lct2_data = lct_data[2];
    assign lct3_data = lct_data[3];

endmodule
