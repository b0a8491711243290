# clk at 4 ns, for the flat timing check's failure run
create_clock -name clk -period 4.0 [get_ports clk]
