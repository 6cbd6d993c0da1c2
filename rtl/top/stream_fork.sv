// Registered stream fork

module stream_fork #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic [1:0]       out_valid,
    input  logic [1:0]       out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic       full;
    logic [1:0] taken;
    logic [1:0] done;

    // Take a beat only when empty, so no ready path runs from a consumer back to the source
    assign in_ready = !full;
    assign out_valid = {2{full}} & ~taken;
    assign done = taken | (out_valid & out_ready);

    always_ff @(posedge clk) begin
        if (rst) begin
            full <= 1'b0;
            taken <= '0;
        end else if (in_valid && in_ready) begin
            full <= 1'b1;
            taken <= '0;
        end else if (full && done == 2'b11) begin
            full <= 1'b0;
            taken <= '0;
        end else begin
            taken <= done;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid && in_ready) out_data <= in_data;
    end

endmodule
