# Setup at SS and hold at FF of a routed database in one mode, on extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/timing_$::env(ECO_TIMING_MODE).spef
write_spef $spef
read_spef $spef
file delete $spef

set failing [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set hold_failing [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set report [open $::env(ECO_TIMING_REPORT) w]
puts $report [format "%s setup_ss %.1f %.1f %d hold_ff %.1f %.1f %d" $::env(ECO_TIMING_MODE) \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [llength $failing] \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [llength $hold_failing]]
foreach {check paths} [list setup $failing hold $hold_failing] {
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    puts $report [format "%s %.1f %s %s" $check {*}$row]
  }
}
close $report
