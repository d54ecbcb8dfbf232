# sutri_cover, constraints for synthesis and layout

source constraints/clock_periods.sdc
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en and test_mode are left free, so that shift paths get hold repair
source constraints/sutri_cover_ports.sdc
