// Anode delay line of one chamber. Each phase A cycle writes the anode half
// into the next of eight entries, and the following phase B cycle reads the
// entry of d BX earlier and registers it as the event's anode pair. Entry data
// sits behind a clock gate that opens once per BX. The valid bits stay on
// clk_bx, so that a delay load at a phase B edge can empty every entry.
module anode_delay (
    input  logic        clk_bx,
    input  logic        rst_n,
    input  logic        test_mode,

    // write in phase A
    input  logic        write,
    input  logic        write_valid,
    input  logic [21:0] anode_half,

    // flush
    input  logic        delay_load,
    input  logic        realign,

    // read in phase B
    input  logic        phase_b,
    input  logic [2:0]  delay,
    output logic [21:0] read_pair,
    output logic [21:0] anode_pair
);

    logic        gated_clk;
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [21:0] entry_data [8];
    logic [7:0]  entry_valid;

    clock_gate u_gate (
        .clk(clk_bx),
        .enable(write || !rst_n),
        .test_enable(test_mode),
        .gated_clk(gated_clk)
    );

    // entry data
    always_ff @(posedge gated_clk) begin
        if (!rst_n)
            write_pointer <= '0;
        else
            write_pointer <= write_pointer + 3'd1;
    end

    always_ff @(posedge gated_clk) begin
        for (int entry = 0; entry < 8; entry++) begin
            if (write_pointer == 3'(entry))
                entry_data[entry] <= anode_half;
        end
    end

    // entry valid bits
    // A write at a flush edge only happens in a realigning BX0 cycle. The new
    // entry then belongs to the new phase, so it is kept.
    always_ff @(posedge clk_bx) begin
        for (int entry = 0; entry < 8; entry++) begin
            if (!rst_n)
                entry_valid[entry] <= 1'b0;
            else if (write && write_pointer == 3'(entry))
                entry_valid[entry] <= write_valid;
            else if (delay_load || realign)
                entry_valid[entry] <= 1'b0;
        end
    end

    // read
    // The last entry written is write_pointer - 1, so a delay of d reads
    // write_pointer - 1 - d, which is write_pointer + ~d.
    assign read_pointer = write_pointer + ~delay;
    assign read_pair = entry_data[read_pointer] & {22{entry_valid[read_pointer]}};

    always_ff @(posedge clk_bx) begin
        if (phase_b)
            anode_pair <= read_pair;
    end

endmodule
