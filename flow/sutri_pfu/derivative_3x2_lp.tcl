# sutri_pfu in release 2.1: the derivative's settings, then those of the gated build, each with its reason

source flow/sutri_pfu/derivative_3x2.tcl
