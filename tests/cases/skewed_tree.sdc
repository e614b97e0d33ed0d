# Both clocks of the block, on a core tree of two flops whose far one sits behind ten buffers
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
