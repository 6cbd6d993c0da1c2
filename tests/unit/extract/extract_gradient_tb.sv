// Gradient unit testbench

`timescale 1ns / 1ps

module extract_gradient_tb #(
    parameter string CASES = "build/extract/gradient",
    parameter int VECTORS = 321121
);

    logic clk = 1'b0;
    always #5 clk = !clk;

    logic [1:0] phase = 2'd0;
    logic signed [8:0] gradient_x [3], gradient_y [3];
    logic [8:0] magnitude, theta;
    logic [75:0] vectors [VECTORS];

    extract_gradient gradient (.clk, .phase, .gradient_x, .gradient_y, .magnitude, .theta);

    initial $readmemh({CASES, "/gradients.hex"}, vectors);

    // One vector a beat
    int beat = 0;
    int passed = 0, failed = 0;

    always_ff @(posedge clk) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
            beat <= beat + 1;
            for (int channel = 0; channel < 3; channel++) begin
                gradient_x[channel] <= vectors[beat % VECTORS][20 + 9 * (5 - channel) +: 9];
                gradient_y[channel] <= vectors[beat % VECTORS][20 + 9 * (2 - channel) +: 9];
            end
        end
    end

    // Results of the vector presented in beat b are stable in beat b + 5
    always_ff @(posedge clk) begin
        if (phase == 2'd1 && beat >= 6 && beat - 6 < VECTORS) begin
            if ({magnitude, theta} === vectors[beat - 6][17:0]) passed++;
            else begin
                failed++;
                if (failed <= 10)
                    $display("MISMATCH vector %0d: got magnitude %0d theta %0d, expected %0d %0d", beat - 6,
                             magnitude, theta, vectors[beat - 6][17:9], vectors[beat - 6][8:0]);
            end
            if ((beat - 6) % 100000 == 0) $display("vector %0d checked", beat - 6);
        end
        if (beat == VECTORS + 7 && phase == 2'd0) begin
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end
    end

endmodule
