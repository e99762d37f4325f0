# The functional mode names clk and ring_clk, and this block has no ring_clk.
create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
