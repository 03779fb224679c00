# Not in the build: a third round tried at b134b5d, where it changed 33
# cells and gained nothing (runs/pacing_release_1_2.rst).
# Setup at SS that the first two rounds left: the same moves and, for the
# paths they could not mend, pin swaps, gate cloning and the last pass over
# the worst endpoints
repair_timing -setup -setup_margin 3 -skip_buffer_removal

# Hold at FF on the data paths
repair_timing -hold -hold_margin 2 -skip_pin_swap -skip_gate_cloning -skip_last_gasp
