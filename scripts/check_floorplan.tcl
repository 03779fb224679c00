# Holds a placed DEF and the flow's settings to the floorplan and scan targets

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# A miss that signoff/pending lists under the check's name is reported, not counted.
set pending_keys {}
set pending_channel [open $::env(PENDING_FILE)]
foreach line [split [read $pending_channel] "\n"] {
  if {[regexp {^([^\s#]+)\s} $line -> key]} {
    lappend pending_keys $key
  }
}
close $pending_channel

proc result {passed name detail} {
  if {$passed} {
    puts "pass  $name: $detail"
  } elseif {[lsearch -exact $::pending_keys $name] >= 0} {
    puts "MISS  $name: $detail (listed in signoff/pending)"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# Targets
set least_channel 16.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set largest_utilization 72.0
set aspect_range {1.8 2.2}
set top_signal_layer M7
set chains_when_stitched 16
set plain_flop_pattern {u_clocks.u_*_sync.*}
set pin_sides {
  req_*       west
  cnp_*       west
  seg0_*      east
  seg1_*      east
  s_axil_*    north
  axil_phase  north
  clk         north
  rst_n       north
  axil_rst_n  north
  scan_*      south
  test_mode   south
}

# Outline and utilization
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_width / $core_height}]
result [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] outline \
  [format "core %.2f x %.2f um, %.2f:1 west to east" $core_width $core_height $aspect]

set used_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]
result [expr {$utilization >= $::env(CORE_UTILIZATION) - 2 && $utilization <= $largest_utilization}] utilization_placed \
  [format "%.1f%% of the core placed, from %s%% less 2 to %.0f%%" $utilization $::env(CORE_UTILIZATION) $largest_utilization]

# Macros: upright, flush with the south or north edge, pins facing a channel
set bad_orientation {}
set off_edge {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ne "R0" && $orient ne "MY"} {
    lappend bad_orientation "[$inst getName] $orient"
  }
  set box [$inst getBBox]
  if {abs([um [$box yMin]] - $core_bottom) > 0.001 && abs([um [$box yMax]] - $core_top) > 0.001} {
    lappend off_edge [$inst getName]
  }
}
result [expr {$bad_orientation eq {}}] orientation \
  "[llength $macros] macros, [llength $bad_orientation] not R0 or MY [lrange $bad_orientation 0 2]"
result [expr {$off_edge eq {}}] macro-rows \
  "[llength $off_edge] macros neither on the south nor the north edge [lrange $off_edge 0 2]"

# Gaps along each row: back to back within the two halos, else a whole channel.
# An R0 macro has its pins on the west, an MY macro on the east.
set narrow {}
set blind {}
set east_clearance $core_width
foreach inst $macros {
  set box [$inst getBBox]
  set west_space [expr {[um [$box xMin]] - $core_left}]
  set east_space [expr {$core_right - [um [$box xMax]]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {[$other_box xMin] >= [$box xMax]} {
      set east_space [expr {min($east_space, [um [$other_box xMin]] - [um [$box xMax]])}]
    } elseif {[$other_box xMax] <= [$box xMin]} {
      set west_space [expr {min($west_space, [um [$box xMin]] - [um [$other_box xMax]])}]
    } else {
      lappend narrow "[$inst getName] overlaps [$other getName]"
    }
  }
  foreach space [list $west_space $east_space] {
    if {$space > 2 * $halo + 0.001 && $space < $least_channel} {
      lappend narrow [format "%s %.1f um" [$inst getName] $space]
    }
  }
  set facing [expr {[$inst getOrient] eq "MY" ? $east_space : $west_space}]
  if {$facing < $least_channel} {
    lappend blind [$inst getName]
  }
  set east_clearance [expr {min($east_clearance, $core_right - [um [$box xMax]])}]
}
result [expr {$narrow eq {}}] channels \
  "[llength $narrow] gaps between [expr {2 * $halo}] and $least_channel um [lrange $narrow 0 2]"
result [expr {$blind eq {}}] pins-to-channel \
  "[llength $blind] macros whose pin side faces no channel [lrange $blind 0 2]"
result [expr {$east_clearance >= $least_channel}] east-edge \
  [format "macros keep %.1f um from the east edge" $east_clearance]

# Keep-outs: no row or cell within a macro's halo
proc in_halo {box macro_box margin} {
  return [expr {[$box xMax] > [$macro_box xMin] - $margin && [$box xMin] < [$macro_box xMax] + $margin
    && [$box yMax] > [$macro_box yMin] - $margin && [$box yMin] < [$macro_box yMax] + $margin}]
}

set margin [expr {round($halo * $dbu) - 1}]
set intruders {}
foreach macro $macros {
  set macro_box [$macro getBBox]
  foreach row [$block getRows] {
    if {[in_halo [$row getBBox] $macro_box $margin]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach inst $cells {
    if {[in_halo [$inst getBBox] $macro_box $margin]} {
      lappend intruders [$inst getName]
    }
  }
}
result [expr {$intruders eq {}}] keep-outs \
  "[llength $intruders] rows or cells inside a ${halo} um halo [lrange $intruders 0 2]"

# Pins by edge
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  foreach {pattern expected} $pin_sides {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  set box [$bterm getBBox]
  set at ""
  if {[$box xMin] == [$die xMin]} {
    set at west
  } elseif {[$box xMax] == [$die xMax]} {
    set at east
  } elseif {[$box yMin] == [$die yMin]} {
    set at south
  } elseif {[$box yMax] == [$die yMax]} {
    set at north
  }
  if {$side eq ""} {
    continue
  }
  incr pin_count
  if {$at ne $side} {
    lappend misplaced "$name on the [expr {$at eq {} ? {inside} : $at}] edge, not $side"
  }
}
result [expr {$misplaced eq {}}] pin-sides \
  "[llength $misplaced] of $pin_count signal pins off their edge [lrange $misplaced 0 2]"

# Routing layers: signals up to M7, M8 and M9 for supply only
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set layer_faults {}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {[[$tech findLayer $::env($setting)] getRoutingLevel] > $top_level} {
    lappend layer_faults "$setting $::env($setting)"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set mesh_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend layer_faults "net [$net getName]"
        }
      }
    }
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set mesh_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result [expr {$layer_faults eq {}}] routing-layers \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength $layer_faults] above $top_signal_layer [lrange $layer_faults 0 2]"
result [expr {[dict exists $mesh_layers M8] && [dict exists $mesh_layers M9]}] supply-layers \
  "supply straps on [lsort [dict keys $mesh_layers]]"

# Scan: every flop but the synchronizers', and the chains once stitched
set plain {}
set scan_flops 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
  } elseif {[string match DFF* $master_name] && ![string match $plain_flop_pattern [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
result [expr {$plain eq {}}] scan-flops \
  "$scan_flops scan flops, [llength $plain] plain flops outside the synchronizers [lrange $plain 0 2]"

# Chains, traced back from each SI through buffers and inverters to a QN or a scan_in port
proc driver_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gates {}
  while {$net ne "NULL"} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      if {[string match u_clocks.* [$source getName]]} {
        lappend gates [$source getName]
      }
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
  return [concat [expr {$net eq "NULL" ? "none" : [$net getName]}] $gates]
}

set next {}
set link_faults {}
foreach inst $cells {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [driver_of [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    lappend link_faults "[$inst getName] SI undriven"
  } elseif {[string match scan_in* $source]} {
    dict set next $source $inst
  } elseif {[string match SDF* [[$source getMaster] getName]] && $source ne $inst} {
    if {[dict exists $next $source]} {
      lappend link_faults "[$source getName] feeds two SI pins"
    }
    dict set next $source $inst
  } else {
    lappend link_faults "[$inst getName] SI from [$source getName]"
  }
}

set lengths {}
set on_chains 0
set end_faults {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || ![dict exists $next [$bterm getName]]} {
    continue
  }
  set inst [dict get $next [$bterm getName]]
  set length 0
  set domains {}
  while {1} {
    incr length
    dict set domains [clock_domain $inst] 1
    if {![dict exists $next $inst] || $length > [llength $cells]} {
      break
    }
    set inst [dict get $next $inst]
  }
  incr on_chains $length
  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$output eq "NULL" || [driver_of $output] ne $inst} {
    lappend end_faults "scan_out\[$index\] not from the chain's last flop"
  }
  if {[dict size $domains] != 1} {
    lappend end_faults "chain $index spans [dict size $domains] clock domains"
  }
  dict lappend lengths [dict keys $domains] $length
}
set chains [llength [concat {*}[dict values $lengths]]]
result [expr {$chains == $chains_when_stitched && $link_faults eq {} && $on_chains == $scan_flops && $end_faults eq {}}] scan-chains \
  "$chains chains of $chains_when_stitched holding $on_chains of $scan_flops scan flops, [llength $link_faults] bad links [lrange $link_faults 0 1], [llength $end_faults] bad ends [lrange $end_faults 0 1]"

# A domain smaller than one chain gets a short chain of its own.
set spread {}
set uneven 0
dict for {domain counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  lappend spread "[llength $counts] on [lindex $domain 0][expr {[llength $domain] > 1 ? " behind [lrange $domain 1 end]" : ""}] $shortest to $longest"
  if {$longest > 1.1 * $shortest} {
    incr uneven
  }
}
result [expr {$lengths ne {} && $uneven == 0}] scan-balance \
  "chains per clock domain within 10% of each other: [join $spread {, }]"

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
