# Cells on the paths that miss at 833 ps
# Only these may change. Left free, the buffering step re-sized and
# re-buffered some 23,000 cells of the release 1.4 base, 13% of its
# instances, against the 4% that the rounds may touch.
set on_paths {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne ""} {
      dict set on_paths [get_full_name $cell] 1
    }
  }
}
set off_paths 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $on_paths [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr off_paths
  }
}
puts "ECO: [dict size $on_paths] cells on failing paths, $off_paths held"

# Setup at SS on the data paths: sizes and threshold swaps, and buffers where those fall short
repair_timing -setup -sequence sizeup,sizedown,vt_swap,buffer -setup_margin 3 \
  -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
