# clock periods of each grade, in ps

# GRADE names the grade being built. Without it the constraints are the
# 1.0 GHz ones of releases 1.0 and 1.1.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "1000"}]
switch -- $grade {
    1000 { set clk_period 1000 }
    1100 { set clk_period 909 }
    default { error "no clock period for grade $grade" }
}

# cfg_clk is clk divided by two; scan shift runs both at 100 MHz
set cfg_clk_period [expr {2 * $clk_period}]
set shift_period 10000
