// Camera input flops

module cam_input_register (
    input  logic       pclk,
    input  logic [7:0] data_pin,
    input  logic       href_pin,
    input  logic       vsync_pin,
    output logic [7:0] data,
    output logic       href,
    output logic       vsync
);

    always_ff @(posedge pclk) begin
        data  <= data_pin;
        href  <= href_pin;
        vsync <= vsync_pin;
    end

endmodule
