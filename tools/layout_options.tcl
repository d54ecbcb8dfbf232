# laypnr's own options to the flow's OpenROAD commands, by step

proc tool_options {step} {
    switch $step {
        cts {
            # Without a bound the tree builder spends skew on timing.
            return [list -max_skew $::clock_max_skew]
        }
        droute {
            # A route that has not converged by then stops with its violations left.
            return [list -droute_time_limit $::route_time_limit]
        }
        default {
            return {}
        }
    }
}
