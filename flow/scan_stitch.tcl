# Scan chains stitched by location

# The pins are placed with the floorplan, so the flow skips this first
# global placement. It is run here, because the chain order is read from it.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set output_buffer BUFx2_ASAP7_75t_R

# Clock domains
# A flop's domain is the root clock port and the gates of u_clocks on the way
# to it. The inferred clock gates inside a unit don't change the domain.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gates {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [concat [$net getName] $gates]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match u_clocks.* [$driver getName]]} {
        lappend gates [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "[$inst getName] has its clock from [$driver getName], a $master"
    }
  }
  error "[$inst getName] has no clock"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_domain $inst] $inst
  }
}
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}

# Chains per domain, in proportion to its flops and at least one each
set shares {}
set given 0
set largest ""
dict for {domain members} $flops {
  set share [expr {max(1, round($chain_count * [llength $members] / double($total)))}]
  dict set shares $domain $share
  incr given $share
  if {$largest eq "" || [llength $members] > [llength [dict get $flops $largest]]} {
    set largest $domain
  }
}
dict incr shares $largest [expr {$chain_count - $given}]

# Regions and snakes
# Each domain is cut west to east into strips of equal count. A chain runs
# north in bands up the west half of its strip and comes back south down the
# east half, so both of its ends are near the scan pins on the south edge.
proc snake {members north} {
  if {$members eq {}} {
    return {}
  }
  set boxes [lmap inst $members {$inst getBBox}]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set band [expr {max(270, int(sqrt(double($right - $left + 1) * ($top - $bottom + 1) / [llength $members])))}]

  set bands {}
  foreach inst $members {
    set box [$inst getBBox]
    dict lappend bands [expr {([$box yMin] - $bottom) / $band}] [list [$box xMin] $inst]
  }
  set order {}
  set index 0
  foreach row [lsort -integer [dict keys $bands]] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach pair [lsort $direction -integer -index 0 [dict get $bands $row]] {
      lappend order [lindex $pair 1]
    }
    incr index
  }
  if {!$north} {
    set order [lreverse $order]
  }
  return $order
}

set chains {}
dict for {domain members} $flops {
  set strips [dict get $shares $domain]
  set sorted [lmap pair [lsort -integer -index 0 [lmap inst $members {
    list [[$inst getBBox] xMin] $inst
  }]] {lindex $pair 1}]
  set count [llength $sorted]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set up [snake [lrange $sorted $first [expr {$middle - 1}]] 1]
    set down [snake [lrange $sorted $middle $last] 0]
    lappend chains [concat $up $down]
  }
}

# Chains to ports, both in west to east order
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports [list $index [[$bterm getBBox] xMin]]
  }
}
if {[llength $ports] != $chain_count} {
  error "[llength $ports] scan_in ports for $chain_count chains"
}
set ports [lsort -integer -index 1 $ports]
set chains [lmap pair [lsort -integer -index 0 [lmap chain $chains {
  list [[[lindex $chain 0] getBBox] xMin] $chain
}]] {lindex $pair 1}]

# Stitching
# Each SI leaves its temporary loop for the previous flop's QN. The last QN
# reaches scan_out through a buffer that takes the place of the tie cell.
set buffer_master [$db findMaster $output_buffer]
set record [open $::env(SCAN_CHAINS_FILE) w]
foreach chain $chains port $ports {
  set index [lindex $port 0]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }

  set position 0
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $record "$index $position [$inst getName]"
    incr position
  }

  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {[llength [$output getBTerms]] != 1} {
    error "scan_out\[$index\] shares its net with another port"
  }
  foreach iterm [$output getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  set box [[lindex $chain end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
close $record

set lengths [lmap chain $chains {llength $chain}]
puts "Scan stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $total in all"
dict for {domain members} $flops {
  puts "Scan stitch: [llength $members] flops on $domain in [dict get $shares $domain] chains"
}
