// One chamber's validity map: a 256 x 32 two-port SRAM. Port 1 serves the
// lookups and port 0 the ring accesses. The macro drives its outputs after
// the falling edge, so both read ports are registered here, next to the
// macro, at the following rising edge. In test mode both ports are
// deselected.
module map_sram (
    input  logic        clk,
    input  logic        test_mode,

    // lookup port
    input  logic        lookup_enable,
    input  logic [7:0]  lookup_address,
    output logic [31:0] lookup_data,

    // ring access port
    input  logic        access_enable,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_write_data,
    output logic [31:0] access_read_data
);

    logic [31:0] port0_dout;
    logic [31:0] port1_dout;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0(clk),
        .csb0(!access_enable || test_mode),
        .web0(!access_write),
        .wmask0(4'b1111),
        .addr0(access_address),
        .din0(access_write_data),
        .dout0(port0_dout),
        .clk1(clk),
        .csb1(!lookup_enable || test_mode),
        .addr1(lookup_address),
        .dout1(port1_dout)
    );

    // read data registers
    always_ff @(posedge clk) begin
        lookup_data <= port1_dout;
        access_read_data <= port0_dout;
    end

endmodule
