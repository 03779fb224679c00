# Threshold swaps on the paths that still miss
# The first round held every cell off the base's failing paths, and its
# holds stay in the database, so cells that the worst path of an endpoint
# did not pass at the base kept their LVT and RVT masters. Every cell on
# the paths that still miss by less than 3 ps is released here, unless it
# belongs to the frozen parts, and takes its SLVT twin.
set block [ord::get_db_block]
set swapped {}
set released 0
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 3 -group_path_count 100000 -endpoint_path_count 10] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $swapped $name] || [dict exists $held_cells $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} {
      unset_dont_touch $cell
      incr released
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] || [get_lib_cells -quiet */${stem}SL] eq ""} {
      continue
    }
    replace_cell $cell ${stem}SL
    dict set swapped $name $master
  }
}
puts "ECO: $released cells released, [dict size $swapped] cells swapped to SLVT"

# Sizes on the same paths with the swaps in
repair_timing -setup -sequence sizeup,vt_swap -setup_margin 3 \
  -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Hold at FF on the data paths
repair_timing -hold -hold_margin 2 -skip_pin_swap -skip_gate_cloning -skip_last_gasp
