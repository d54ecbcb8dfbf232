# sutri_bank, sign-off mode shift

source constraints/clock_periods.sdc
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode: every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/sutri_bank_ports.sdc
