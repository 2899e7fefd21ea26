# The functional constraints with clk at 500 ps; the farthest-bank paths must then miss setup.
source constraints/func.sdc
create_clock -name clk -period 500 [get_ports clk]
