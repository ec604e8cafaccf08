// SRAM port 0 access for the ring, always in the standby bank of one chamber.
module map_access (
    input  logic         clk_bx,
    input  logic         rst_n,
    input  logic         start,
    input  logic         write,
    input  logic [8:0]   address,
    input  logic [3:0]   active_bank,
    output logic         done,
    output logic [31:0]  read_word,

    // port 0 of the four SRAMs
    output logic [3:0]   access_enable,
    output logic         access_write,
    output logic [7:0]   access_address,
    input  logic [127:0] access_read_data
);

    logic [1:0] chamber;
    logic [1:0] read_wait;

    assign chamber = address[8:7];

    // The macro samples the access at the edge that ends the enable cycle, and
    // map_sram registers the read word one edge later, so a read finishes two
    // cycles after the enable cycle.
    always_ff @(posedge clk_bx) begin
        if (!rst_n) begin
            access_enable <= 4'd0;
            access_write <= 1'b0;
            access_address <= 8'd0;
            read_wait <= 2'd0;
        end else begin
            access_enable <= start ? (4'd1 << chamber) : 4'd0;
            if (start) begin
                access_write <= write;
                access_address <= {!active_bank[chamber], address[6:0]};
            end
            read_wait <= {read_wait[0], (access_enable != 4'd0) && !access_write};
        end
    end

    assign done = ((access_enable != 4'd0) && access_write) || read_wait[1];
    assign read_word = access_read_data[32 * chamber +: 32];

endmodule
