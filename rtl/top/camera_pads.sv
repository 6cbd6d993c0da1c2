// Camera input registers

module camera_pads (
    input  logic       pclk,
    input  logic [7:0] data_pin,
    input  logic       href_pin,
    input  logic       vsync_pin,
    output logic [7:0] data,
    output logic       href,
    output logic       vsync
);

    logic [9:0] pins;
    logic [9:0] sampled;

    assign pins = {vsync_pin, href_pin, data_pin};

    // Sample every camera input in its I/O cell on the rising edge of PCLK
    for (genvar i = 0; i < 10; i++) begin : input_registers
        IFS1P3DX sample_register (
            .SCLK(pclk), .SP(1'b1), .CD(1'b0), .D(pins[i]), .Q(sampled[i])
        );
    end

    assign {vsync, href, data} = sampled;

endmodule
