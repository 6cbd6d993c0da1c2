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
