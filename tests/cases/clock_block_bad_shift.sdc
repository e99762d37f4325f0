create_clock -name scan_clk -period 10000 [get_ports clk]
# Holds the clock gate's SE pin at 1, as scan shift does.
set_case_analysis 1 [get_ports scan_en]
