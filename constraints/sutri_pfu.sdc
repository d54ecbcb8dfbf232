# sutri_pfu, constraints for synthesis and layout

source constraints/clock_periods.sdc
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk is clk divided by two in the chip's clock controller, with rising
# edges aligned. It is declared on its own pin on the same time origin, so the
# two clocks are timed together over one clk period in either direction.
create_clock -name cfg_clk -period $cfg_clk_period -waveform [list 0 $clk_period] [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# scan_en and test_mode are left free, so that shift paths get hold repair
source constraints/sutri_pfu_ports.sdc

# scan_en and test_mode are held at 0 in func and change only in shift, where
# both clocks run at 10 ns, so their setup is checked over ten periods and
# their hold at the launching edge. Both counts are in periods of the
# capturing clock, so that the hold check of a cfg_clk register also returns
# to the launching edge.
set_multicycle_path -setup -end 10 -from $test_inputs
set_multicycle_path -hold -end 9 -from $test_inputs
