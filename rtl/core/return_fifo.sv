// Dual-clock FIFO for credited returns

module return_fifo #(
    parameter int WIDTH = 36,
    parameter int DEPTH_LOG2 = 6
) (
    input  logic             write_clk,
    input  logic             write_rst,
    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,

    input  logic             read_clk,
    input  logic             read_rst,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [WIDTH-1:0] storage [DEPTH];

    logic [DEPTH_LOG2:0] write_bin, write_gray, read_bin, read_gray;
    logic [DEPTH_LOG2:0] write_gray_at_read;

    // Write every word without a full check, because the reader never requests more words than the FIFO holds
    always_ff @(posedge write_clk or posedge write_rst) begin
        if (write_rst) begin
            write_bin  <= '0;
            write_gray <= '0;
        end else if (write_valid) begin
            write_bin  <= write_bin + 1'b1;
            write_gray <= (write_bin + 1'b1) ^ ((write_bin + 1'b1) >> 1);
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_valid) storage[write_bin[DEPTH_LOG2-1:0]] <= write_data;
    end

    // Read side
    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_write_to_read (
        .clk(read_clk), .rst(read_rst), .data_in(write_gray), .data_out(write_gray_at_read)
    );

    assign read_valid = (read_gray != write_gray_at_read) && !read_rst;

    // Register the word taken, so the storage maps to one block RAM with its read register
    always_ff @(posedge read_clk) begin
        if (read_valid && read_ready) read_data <= storage[read_bin[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            read_bin  <= '0;
            read_gray <= '0;
        end else if (read_valid && read_ready) begin
            read_bin  <= read_bin + 1'b1;
            read_gray <= (read_bin + 1'b1) ^ ((read_bin + 1'b1) >> 1);
        end
    end

endmodule
