// Netlist against RTL for the primitive mix

`timescale 1ns / 1ps

module primitive_check_tb;

    logic        clk = 1'b0;
    logic        write_enable = 1'b0;
    logic [13:0] address = '0;
    logic [35:0] data = '0;
    wire  [63:0] rtl_result;
    wire  [63:0] gate_result;
    integer      mismatches = 0;
    integer      cycle;

    always #5 clk = ~clk;

    primitive_mix rtl (.clk(clk), .write_enable(write_enable), .address(address), .data(data), .result(rtl_result));
    primitive_mix_gate gate (.clk(clk), .write_enable(write_enable), .address(address), .data(data),
                             .result(gate_result));

    // Drive random accesses and compare after each edge
    initial begin
        for (cycle = 0; cycle < 12000; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle > 2 && rtl_result !== gate_result) begin
                mismatches = mismatches + 1;
                if (mismatches <= 5)
                    $display("primitives: cycle %0d: RTL %016x, netlist %016x", cycle, rtl_result, gate_result);
            end
            address = $random;
            data = {$random, $random};
            write_enable = cycle > 6000 ? ($random & 1) : 1'b0;
        end
        $display("primitives: %0d cycles, %0d mismatches", cycle, mismatches);
        if (mismatches != 0) $fatal(1, "the netlist models differ from the RTL");
        $finish;
    end

endmodule
