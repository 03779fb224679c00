# Setup at SS on the data paths: sizes and threshold swaps, and buffers where those fall short
repair_timing -setup -sequence sizeup,sizedown,vt_swap,buffer -setup_margin 3 \
  -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
