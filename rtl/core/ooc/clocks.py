# Clock targets out of context

ctx.addClock("clk_core", 167)
ctx.addClock("clk_sys", 133)
