# sutri_pfu, sign-off mode func

source constraints/clock_periods.sdc
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk is clk divided by two in the chip's clock controller, with rising
# edges aligned. It is declared on its own pin on the same time origin, so the
# two clocks are timed together over one clk period in either direction.
create_clock -name cfg_clk -period $cfg_clk_period -waveform [list 0 $clk_period] [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Functional mode holds scan shift off and lets the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/sutri_pfu_ports.sdc
