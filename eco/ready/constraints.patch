--- a/constraints/sutri_pfu.sdc
+++ b/constraints/sutri_pfu.sdc
@@ -15,9 +15,10 @@ set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]
 source constraints/sutri_pfu_ports.sdc
 
 # scan_en and test_mode are held at 0 in func and change only in shift, where
-# both clocks run at 10 ns, so their setup is checked over ten periods and
-# their hold at the launching edge. Both counts are in periods of the
-# capturing clock, so that the hold check of a cfg_clk register also returns
-# to the launching edge.
-set_multicycle_path -setup -end 10 -from $test_inputs
-set_multicycle_path -hold -end 9 -from $test_inputs
+# both clocks run at 10 ns. Their setup is checked over one shift period and
+# their hold at the launching edge, so the counts are ten clk periods, or five
+# cfg_clk periods, of the capturing clock.
+set_multicycle_path -setup -end 10 -from $test_inputs -to [get_clocks clk]
+set_multicycle_path -hold -end 9 -from $test_inputs -to [get_clocks clk]
+set_multicycle_path -setup -end 5 -from $test_inputs -to [get_clocks cfg_clk]
+set_multicycle_path -hold -end 4 -from $test_inputs -to [get_clocks cfg_clk]
