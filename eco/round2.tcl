# Setup at SS that routing took back, by sizes and threshold swaps alone
repair_timing -setup -sequence sizeup,sizedown,vt_swap -setup_margin 3 \
  -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Hold at FF on the data paths
repair_timing -hold -hold_margin 2 -skip_pin_swap -skip_gate_cloning -skip_last_gasp
