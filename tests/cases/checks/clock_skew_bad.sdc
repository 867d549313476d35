# Clock of the bad clock-tree layout (times in ps)
create_clock -name clk -period 709 [get_ports clk]
