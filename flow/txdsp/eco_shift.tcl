# TEST MODE HOLD AND REMOVAL
# The clock gates are timed without their test-enable condition, as sign-off times them. Removal
# checks on the reset synchronizers are min-delay checks, so the hold repair covers them too.
repair_timing -hold -hold_margin 5.0 -max_buffer_percent 10
