// SDRAM pad cells

module sdram_pads (
    input  logic        clk_sys,
    input  logic        clk_sdram_shift,
    input  logic        rst_sys,

    // Controller side, registered here on clk_sys
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] addr,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_out,
    input  logic        dq_drive,
    output logic [31:0] dq_in,

    // Pins
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_addr,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    localparam int COMMAND_BITS = 1 + 4 + 2 + 13 + 4;

    // Hold the part deselected with masks set while in reset
    localparam logic [COMMAND_BITS-1:0] COMMAND_IDLE = {1'b0, 4'b1111, 2'b00, 13'd0, 4'b1111};

    logic [COMMAND_BITS-1:0] command_in;
    logic [COMMAND_BITS-1:0] command_pin;

    // Forward the shifted clock through an output DDR cell
    ODDRX1F clock_out (
        .SCLK(clk_sdram_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk)
    );

    // Register commands in the I/O cells
    assign command_in = {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};

    for (genvar i = 0; i < COMMAND_BITS; i++) begin : command_registers
        if (COMMAND_IDLE[i]) begin : set
            OFS1P3BX command_register (
                .SCLK(clk_sys), .SP(1'b1), .PD(rst_sys), .D(command_in[i]), .Q(command_pin[i])
            );
        end else begin : clear
            OFS1P3DX command_register (
                .SCLK(clk_sys), .SP(1'b1), .CD(rst_sys), .D(command_in[i]), .Q(command_pin[i])
            );
        end
    end

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
            sdram_ba, sdram_addr, sdram_dqm} = command_pin;

    // Register data out, output enable and data in at every DQ pin, sharing one reset because the I/O cell has one
    for (genvar i = 0; i < 32; i++) begin : data_pins
        logic out_pin;
        logic tristate_pin;
        logic in_pin;

        OFS1P3DX data_register (
            .SCLK(clk_sys), .SP(1'b1), .CD(rst_sys), .D(dq_out[i]), .Q(out_pin)
        );

        // Preset the tristate register so the bus floats in reset
        OFS1P3BX tristate_register (
            .SCLK(clk_sys), .SP(1'b1), .PD(rst_sys), .D(!dq_drive), .Q(tristate_pin)
        );

        BB data_buffer (.I(out_pin), .T(tristate_pin), .O(in_pin), .B(sdram_dq[i]));

        IFS1P3DX capture_register (
            .SCLK(clk_sys), .SP(1'b1), .CD(rst_sys), .D(in_pin), .Q(dq_in[i])
        );
    end

endmodule
