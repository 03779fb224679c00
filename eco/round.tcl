# One ECO round on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set round_dir $::env(ECO_ROUND_DIR)

proc instance_table {file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $channel [join [list [$inst getName] [$master getName] [$master getType] $x $y \
      [$inst getOrient] [$inst getPlacementStatus]] \t]
  }
  close $channel
}

# Timing with extracted wires
# The round times its input and its result with the functional constraints;
# eco/timing.tcl times both modes for the report.
proc extract_and_time {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set figures [format "%s: setup at SS WNS %.1f ps, TNS %.1f ps, %d failing endpoints; hold at FF WNS %.1f ps, TNS %.1f ps" \
    $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  puts "ECO $figures"
  return $figures
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set before [extract_and_time before]
instance_table $round_dir/instances_before.tsv

# The frozen parts
# Clock nets, the cells that drive them and every register stay as they are,
# because a resized sink changes its clock pin and with it the tree's wires.
set held_nets 0
set held_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets -quiet [$net getName]]
  incr held_nets
  foreach iterm [$net getITerms] {
    dict set held_cells [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
    dict set held_cells [$inst getName] 1
  }
}
foreach name [dict keys $held_cells] {
  set_dont_touch [get_cells $name]
}
puts "ECO: $held_nets clock nets and [dict size $held_cells] cells held"

# Edits
# The cells that the base's layout bars are barred here too.
set_dont_use $::env(DONT_USE_CELLS)
set start {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
source $::env(ECO_EDITS)

# Legalization
# Cells that kept their master and place are locked, so only new and resized
# cells move, and they get their own status back afterwards.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master old_x old_y orient status
    if {$master eq [[$inst getMaster] getName] && $x == $old_x && $y == $old_y} {
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
  }
  dict set changed $name 1
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [dict size $changed] cells new or resized"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && ![dict exists $changed $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 4]
  }
}
check_placement -verbose

# Routing
# Every net on a changed cell loses its detailed wires, so the router draws
# it again from the incremental global routes.
set rerouted {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL RESET SCAN ANALOG}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $rerouted] nets to route again"
global_route -end_incremental

# The router can stop on a pin with no access point (DRT-1231) on a net that
# the round did not touch. That net loses its wires too, and the route runs
# again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  set nets [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $message]
  if {$attempt == 3 || $nets eq {}} {
    error "detailed route: $message"
  }
  foreach {-> name} $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: route again from $name"
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set after [extract_and_time after]

# Results
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc
instance_table $round_dir/instances.tsv

# The route check reads the same lines as after the base's routing.
set report [open $round_dir/5_route_report.txt w]
puts $report [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $report [format "hold at FF: WNS %.1f ps, TNS %.1f ps" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
close $report

set report [open $round_dir/round_timing.txt w]
puts $report $before
puts $report $after
puts $report "worst paths left at SS:"
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  puts $report [format "  %7.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
