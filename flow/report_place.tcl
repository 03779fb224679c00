# Placed design: DEF for other tools, size, timing and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_def $::env(LAYOUT_DEF)
set report [open $::env(LAYOUT_REPORT) w]

# Size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cells 0
set taps 0
set macros 0
set flops 0
set scan_flops 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
  }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  } elseif {[string match DFF* [$master getName]]} {
    incr flops
  }
}
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cells %d, taps and end caps %d, macros %d, scan flops %d, plain flops %d" \
  $cells $taps $macros $scan_flops $flops]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $used_area / $core_area}]]

# Setup at the slow corner, at the constrained period and at the faster bin's
proc report_setup {report title} {
  puts $report "\n$title"
  puts $report [format "WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]

  set failing_cells {}
  set failing_ends 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    incr failing_ends
    foreach point [get_property $path points] {
      foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
        dict set failing_cells [get_full_name $cell] 1
      }
    }
  }
  puts $report [format "failing endpoints %d, distinct cells on failing paths %d" \
    $failing_ends [dict size $failing_cells]]

  set worst {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1] {
    lappend worst [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
    puts $report [format "%8.1f  %s -> %s" {*}$path]
  }
}

set period [get_property [get_clocks clk] period]
report_setup $report [format "Setup at SS, clk %.0f ps" $period]

# Paths from the SRAMs, which show how far each bank's logic has drifted
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == output"]
set sram_worst [find_timing_paths -from $sram_outputs -path_delay max -corner slow]
set sram_failing [find_timing_paths -from $sram_outputs -path_delay max -corner slow \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $report [format "from SRAM outputs: worst %.1f ps, failing endpoints %d" \
  [get_property [lindex $sram_worst 0] slack] [llength $sram_failing]]

# The faster bin keeps each port budget's share of the period (333 ps west
# instead of 348), so the port delays are read again, scaled. Without
# -add_delay each new delay replaces the old one, and the faster bin's setup
# uncertainty is 25 ps.
set faster 833.0
set scale [expr {$faster / $period}]
set sdc [open $::env(RESULTS_DIR)/3_place.sdc]
set scaled [open $::env(RESULTS_DIR)/3_place_faster.sdc w]
foreach line [split [read $sdc] \n] {
  if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)$} $line -> command delay rest]} {
    regsub -- {-add_delay ?} $rest {} rest
    puts $scaled "$command [expr {$delay * $scale}] $rest"
  }
}
close $sdc
close $scaled
create_clock -name clk -period $faster [get_ports clk]
read_sdc $::env(RESULTS_DIR)/3_place_faster.sdc
set_clock_uncertainty -setup 25 [all_clocks]
report_setup $report [format "Setup at SS, clk %.0f ps" $faster]

# Congestion after a global route
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt

close $report
