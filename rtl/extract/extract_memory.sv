// Line store RAM

module extract_memory #(
    parameter int WIDTH = 24,
    parameter int DEPTH = 3360
) (
    input  logic                     clk,
    input  logic                     write_enable,
    input  logic [$clog2(DEPTH)-1:0] write_address,
    input  logic [WIDTH-1:0]         write_data,
    input  logic [$clog2(DEPTH)-1:0] read_address,
    output logic [WIDTH-1:0]         read_data
);

    // Leave out the collision logic. A read that meets a write of its own word returns
    // undefined data in the block RAM, and the schedule never uses such a read.
    (* no_rw_check *) logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge clk) begin
        if (write_enable) storage[write_address] <= write_data;
        read_data <= storage[read_address];
`ifdef COLLISION_POISON
        // Invert the data of a colliding read, so that a testbench sees any such read in use
        if (write_enable && write_address == read_address) read_data <= ~storage[read_address];
`endif
    end

endmodule
