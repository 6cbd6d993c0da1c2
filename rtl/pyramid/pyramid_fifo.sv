// Small synchronous FIFO

module pyramid_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 16
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             flush,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] pop_data,

    output logic             empty,
    output logic             full,
    output logic [$clog2(DEPTH):0] count
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [WIDTH-1:0]        storage [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;

    assign empty    = (count == 0);
    assign full     = (count == ($clog2(DEPTH)+1)'(DEPTH));
    assign pop_data = storage[read_pointer];

    // Store without reset so that the array maps to distributed RAM
    always_ff @(posedge clk) begin
        if (push && !full)
            storage[write_pointer] <= push_data;
    end

    // Move pointers
    always_ff @(posedge clk) begin
        if (rst || flush) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push && !full)
                write_pointer <= write_pointer + 1'b1;
            if (pop && !empty)
                read_pointer <= read_pointer + 1'b1;
            count <= count + (($clog2(DEPTH)+1)'(push && !full)) - (($clog2(DEPTH)+1)'(pop && !empty));
        end
    end

endmodule
