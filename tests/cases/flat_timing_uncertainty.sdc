# func mode with clock uncertainties that no layout can meet, for setup and for hold
source constraints/trk_top_func.sdc
set_clock_uncertainty -setup 8.0 [get_clocks clk]
set_clock_uncertainty -hold 3.0 [get_clocks clk]
