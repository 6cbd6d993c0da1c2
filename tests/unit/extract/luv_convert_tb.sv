// LUV conversion testbench

`timescale 1ns / 1ps

module luv_convert_tb #(
    parameter string CASES = "build/extract/luv"
);

    logic clk = 1'b0;
    always #5 clk = !clk;

    logic [1:0]  phase = 2'd0;
    logic [15:0] pixel;
    logic [7:0]  lightness, u_value, v_value;
    logic [23:0] expected [65536];

    luv_convert convert (.clk, .phase, .pixel, .lightness, .u_value, .v_value);

    initial $readmemh({CASES, "/luv.hex"}, expected);

    // One pixel a beat, every RGB565 value in turn
    int beat = 0;
    int passed = 0, failed = 0;

    always_ff @(posedge clk) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
            beat <= beat + 1;
            pixel <= 16'(beat);
        end
    end

    // Outputs of the pixel issued in beat b are stable in beat b + 6
    always_ff @(posedge clk) begin
        if (phase == 2'd1 && beat >= 7 && beat - 7 < 65536) begin
            if ({lightness, u_value, v_value} === expected[beat - 7]) passed++;
            else begin
                failed++;
                if (failed <= 10)
                    $display("MISMATCH pixel %04x: got %06x, expected %06x", 16'(beat - 7),
                             {lightness, u_value, v_value}, expected[beat - 7]);
            end
        end
        if (beat == 65536 + 8 && phase == 2'd0) begin
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end
    end

endmodule
