# Pins by edge, in a fixed order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Ports named or matching each pattern in turn, bus bits in index order
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[[ord::get_db_block] findBTerm $pattern] ne "NULL"} {
      lappend names $pattern
      continue
    }
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads the ports evenly from one point of an edge to another
proc place_edge {side layer first last patterns} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set names [ports_in_order $patterns]
  set count [llength $names]
  set step [expr {($last - $first) / double(max($count - 1, 1))}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "Pins: $count on the $side edge, $layer, [lindex $names 0] to [lindex $names end]"
}

set horizontal M4
set vertical M5
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# West: requests from the south, CNPs above them
place_edge west $horizontal [expr {$core_bottom + 4}] [expr {$core_top - 4}] \
  {req_valid req_ready req_data* cnp_valid cnp_ready cnp_data*}

# East: port 1 on the south half, port 0 on the north half
place_edge east $horizontal [expr {$core_bottom + 4}] [expr {$core_bottom + $core_height / 2 - 2}] \
  {seg1_valid seg1_credit seg1_cmd*}
place_edge east $horizontal [expr {$core_bottom + $core_height / 2 + 2}] [expr {$core_top - 4}] \
  {seg0_cmd* seg0_credit seg0_valid}

# North: AXI4-Lite over the register block in the north-west, clock and resets mid-edge
place_edge north $vertical [expr {$core_left + 4}] [expr {$core_left + 0.35 * $core_width}] \
  {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}
place_edge north $vertical [expr {$core_left + 0.48 * $core_width}] [expr {$core_left + 0.52 * $core_width}] \
  {rst_n axil_rst_n clk axil_phase}

# South: scan, each chain's input beside its output
set chain_ports {}
foreach chain [ports_in_order {scan_in*}] {
  regexp {\[(\d+)\]} $chain -> bit
  lappend chain_ports scan_in\[$bit\] scan_out\[$bit\]
}
place_edge south $vertical [expr {$core_left + 8}] [expr {$core_left + 0.45 * $core_width}] \
  [lrange $chain_ports 0 15]
place_edge south $vertical [expr {$core_left + 0.48 * $core_width}] [expr {$core_left + 0.52 * $core_width}] \
  {scan_en test_mode}
place_edge south $vertical [expr {$core_left + 0.55 * $core_width}] [expr {$core_right - 8}] \
  [lrange $chain_ports 16 end]

write_pin_placement $::env(RESULTS_DIR)/2_1_pin_order.tcl
