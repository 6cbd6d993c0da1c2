// Clock generator

module clock_generator #(
    // Shift of clk_sdram_shift after clk_sys, in eighths of a 2 ns VCO cycle
    parameter int SDRAM_SHIFT_STEPS = 24
) (
    input  logic clk_osc,
    output logic clk_sys,
    output logic clk_core,
    output logic clk_pix,
    output logic clk_sdram_shift,
    output logic locked
);

    // Align every output with CLKOP, whose feedback path adds half a cycle
    localparam int BASE_CPHASE = 2;
    localparam int SHIFT_CPHASE = BASE_CPHASE + SDRAM_SHIFT_STEPS / 8;
    localparam int SHIFT_FPHASE = SDRAM_SHIFT_STEPS % 8;

    // Leave the PLL's internal feedback and lock outputs open
    /* verilator lint_off PINCONNECTEMPTY */
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "100" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "25" *)
    (* FREQUENCY_PIN_CLKOS3 = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(4),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(BASE_CPHASE),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(BASE_CPHASE),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(20),
        .CLKOS2_CPHASE(BASE_CPHASE),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(5),
        .CLKOS3_CPHASE(SHIFT_CPHASE),
        .CLKOS3_FPHASE(SHIFT_FPHASE)
    ) pll (
        .CLKI(clk_osc),
        .CLKFB(clk_sys),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_sys),
        .CLKOS(clk_core),
        .CLKOS2(clk_pix),
        .CLKOS3(clk_sdram_shift),
        .LOCK(locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
