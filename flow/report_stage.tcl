# Timing and size of a stage's database, with the tree propagated

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Wires: estimated before routing, extracted after
switch $stage {
  4_cts {
    estimate_parasitics -placement
  }
  6_final {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
  default {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stage.spef
    read_spef $::env(RESULTS_DIR)/$stage.spef
  }
}

set report [open $::env(LAYOUT_REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {![$master isBlock]} {
    incr cells
  }
}
puts $report [format "cells %d, utilization %.1f%% (fill aside)" $cells \
  [expr {100.0 * $used_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

puts $report [format "setup at SS: WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $report [format "hold at FF: WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
close $report
