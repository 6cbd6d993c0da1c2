// ECP5 primitive models for simulation

`timescale 1ps / 1ps


module EHXPLLL #(
    parameter int CLKI_DIV = 1,
    parameter int CLKFB_DIV = 1,
    parameter int CLKOP_DIV = 8,
    parameter int CLKOS_DIV = 8,
    parameter int CLKOS2_DIV = 8,
    parameter int CLKOS3_DIV = 8,
    parameter string CLKOP_ENABLE = "ENABLED",
    parameter string CLKOS_ENABLE = "DISABLED",
    parameter string CLKOS2_ENABLE = "DISABLED",
    parameter string CLKOS3_ENABLE = "DISABLED",
    parameter int CLKOP_CPHASE = 0,
    parameter int CLKOS_CPHASE = 0,
    parameter int CLKOS2_CPHASE = 0,
    parameter int CLKOS3_CPHASE = 0,
    parameter int CLKOP_FPHASE = 0,
    parameter int CLKOS_FPHASE = 0,
    parameter int CLKOS2_FPHASE = 0,
    parameter int CLKOS3_FPHASE = 0,
    parameter string FEEDBK_PATH = "CLKOP",
    parameter string OUTDIVIDER_MUXA = "DIVA",
    parameter string OUTDIVIDER_MUXB = "DIVB",
    parameter string OUTDIVIDER_MUXC = "DIVC",
    parameter string OUTDIVIDER_MUXD = "DIVD",
    parameter string STDBY_ENABLE = "DISABLED",
    parameter string DPHASE_SOURCE = "DISABLED",
    parameter string PLLRST_ENA = "DISABLED",
    parameter string INTFB_WAKE = "DISABLED"
) (
    input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

    // Measure the reference period, then run free from the VCO period
    longint input_period = 0;
    longint vco_period = 0;
    longint last_edge = -1;
    int     edges = 0;

    initial begin
        {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK} = '0;
    end

    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

    always @(posedge CLKI) begin
        if (last_edge >= 0) input_period = $time - last_edge;
        last_edge = $time;
        edges = edges + 1;
        if (edges == 4) vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
        if (edges == 16) begin
            LOCK = 1'b1;
            INTLOCK = 1'b1;
        end
    end

    // Run each output from the VCO period once it is known. The loops drive the ports directly, because a
    // task output argument is only copied out when the task returns, which a free-running clock never does.
    initial begin
        wait (vco_period != 0);
        #(vco_period * CLKOP_CPHASE + vco_period * CLKOP_FPHASE / 8);
        forever begin
            CLKOP = 1'b1;
            #(vco_period * CLKOP_DIV / 2);
            CLKOP = 1'b0;
            #(vco_period * CLKOP_DIV - vco_period * CLKOP_DIV / 2);
        end
    end

    initial if (CLKOS_ENABLE == "ENABLED") begin
        wait (vco_period != 0);
        #(vco_period * CLKOS_CPHASE + vco_period * CLKOS_FPHASE / 8);
        forever begin
            CLKOS = 1'b1;
            #(vco_period * CLKOS_DIV / 2);
            CLKOS = 1'b0;
            #(vco_period * CLKOS_DIV - vco_period * CLKOS_DIV / 2);
        end
    end

    initial if (CLKOS2_ENABLE == "ENABLED") begin
        wait (vco_period != 0);
        #(vco_period * CLKOS2_CPHASE + vco_period * CLKOS2_FPHASE / 8);
        forever begin
            CLKOS2 = 1'b1;
            #(vco_period * CLKOS2_DIV / 2);
            CLKOS2 = 1'b0;
            #(vco_period * CLKOS2_DIV - vco_period * CLKOS2_DIV / 2);
        end
    end

    initial if (CLKOS3_ENABLE == "ENABLED") begin
        wait (vco_period != 0);
        #(vco_period * CLKOS3_CPHASE + vco_period * CLKOS3_FPHASE / 8);
        forever begin
            CLKOS3 = 1'b1;
            #(vco_period * CLKOS3_DIV / 2);
            CLKOS3 = 1'b0;
            #(vco_period * CLKOS3_DIV - vco_period * CLKOS3_DIV / 2);
        end
    end

endmodule

module ODDRX1F #(
    parameter string GSR = "ENABLED"
) (
    input  logic SCLK, RST, D0, D1,
    output logic Q
);

    logic first;
    logic second;

    always @(posedge SCLK or posedge RST) begin
        if (RST) {first, second} <= 2'b00;
        else     {first, second} <= {D0, D1};
    end

    assign Q = SCLK ? first : second;

endmodule

module OFS1P3DX #(
    parameter string GSR = "ENABLED"
) (
    input  logic CD, D, SP, SCLK,
    output logic Q
);

    always @(posedge SCLK or posedge CD) begin
        if (CD)      Q <= 1'b0;
        else if (SP) Q <= D;
    end

endmodule

module OFS1P3BX #(
    parameter string GSR = "ENABLED"
) (
    input  logic PD, D, SP, SCLK,
    output logic Q
);

    always @(posedge SCLK or posedge PD) begin
        if (PD)      Q <= 1'b1;
        else if (SP) Q <= D;
    end

endmodule

module IFS1P3DX #(
    parameter string GSR = "ENABLED"
) (
    input  logic CD, D, SP, SCLK,
    output logic Q
);

    always @(posedge SCLK or posedge CD) begin
        if (CD)      Q <= 1'b0;
        else if (SP) Q <= D;
    end

endmodule

module BB (
    input  logic I, T,
    output logic O,
    inout  wire  B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

module DCCA (
    input  logic CLKI, CE,
    output logic CLKO
);

    assign CLKO = CLKI & CE;

endmodule

// Multiplier with its input and output registers on CLK0, the pipeline register bypassed
module MULT18X18D #(
    parameter string REG_INPUTA_CLK = "NONE",
    parameter string REG_INPUTA_CE = "CE0",
    parameter string REG_INPUTA_RST = "RST0",
    parameter string REG_INPUTB_CLK = "NONE",
    parameter string REG_INPUTB_CE = "CE0",
    parameter string REG_INPUTB_RST = "RST0",
    parameter string REG_PIPELINE_CLK = "NONE",
    parameter string REG_OUTPUT_CLK = "NONE",
    parameter string REG_OUTPUT_CE = "CE0",
    parameter string REG_OUTPUT_RST = "RST0",
    parameter string GSR = "ENABLED",
    parameter string RESETMODE = "SYNC"
) (
    input  logic A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
    input  logic B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
    input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  logic CLK0, CE0, RST0,
    output logic P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17,
    output logic P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35
);

    logic [17:0] a_in;
    logic [17:0] b_in;
    logic [17:0] a_reg;
    logic [17:0] b_reg;
    logic        signed_a_reg;
    logic        signed_b_reg;
    logic [17:0] a;
    logic [17:0] b;
    logic        signed_a;
    logic        signed_b;
    logic [35:0] product;
    logic [35:0] product_reg;
    logic [35:0] p;

    // Refuse the settings this model does not cover
    initial begin
        if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0")
            || (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0")
            || (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0") || REG_PIPELINE_CLK != "NONE"
            || REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_OUTPUT_CE != "CE0"
            || REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0" || REG_OUTPUT_RST != "RST0"
            || RESETMODE != "SYNC")
            $fatal(1, "MULT18X18D: only CLK0, CE0, RST0, synchronous reset and no pipeline register are modelled");
    end

    assign a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    assign b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // Input registers, which also hold the sign controls
    always @(posedge CLK0) begin
        if (RST0) begin
            a_reg <= '0;
            b_reg <= '0;
            signed_a_reg <= 1'b0;
            signed_b_reg <= 1'b0;
        end else if (CE0) begin
            a_reg <= a_in;
            b_reg <= b_in;
            signed_a_reg <= SIGNEDA;
            signed_b_reg <= SIGNEDB;
        end
    end

    assign a = REG_INPUTA_CLK == "CLK0" ? a_reg : a_in;
    assign b = REG_INPUTB_CLK == "CLK0" ? b_reg : b_in;
    assign signed_a = REG_INPUTA_CLK == "CLK0" ? signed_a_reg : SIGNEDA;
    assign signed_b = REG_INPUTB_CLK == "CLK0" ? signed_b_reg : SIGNEDB;
    assign product = {{18{signed_a & a[17]}}, a} * {{18{signed_b & b[17]}}, b};

    // Output register
    always @(posedge CLK0) begin
        if (RST0)     product_reg <= '0;
        else if (CE0) product_reg <= product;
    end

    assign p = REG_OUTPUT_CLK == "CLK0" ? product_reg : product;
    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;

endmodule
