# SRAM clock pins onto the register tree
# Each SRAM takes the leaf net of its own clock whose driver stands nearest to
# its pin. Leaves are found by following buffers and inverters from the root
# net, not clock gates, and only those in phase with the root count.
proc clock_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {$queue ne {}} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ ($kind eq "INV")}]]
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set block [ord::get_db_block]
set leaves_of {}
set used {}
foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [clock_leaves [$block findNet $root_name]]
  }
  set leaves [dict get $leaves_of $root_name]
  if {$leaves eq {}} {
    error "no register leaf on $root_name for [[$pin getInst] getName]"
  }
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {[dict exists $used [$leaf getName]]} {
      continue
    }
    lassign [driver_location $leaf] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  dict set used [$best getName] 1

  # A context SRAM starts the bank's X1 stage, and a leaf clocks it about
  # 40 ps after the registers at the end of that stage. Its inputs have
  # more than that to spare, so it takes the net that drives its leaf,
  # one buffer earlier.
  if {[string match *g_ctx_ram* [[$pin getInst] getName]]} {
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
        if {[driver_location $parent] ne {}} {
          set best $parent
        }
      }
    }
  }
  $pin connect $best
  puts [format "Clock tree: %s on %s, %.1f um from its leaf's driver" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

  # An SRAM's clock pin adds 25 fF and often a long wire to a leaf sized for
  # its registers. One such leaf reached 60.04 ps of clock slew at TT against
  # 60, so the leaf's driver gets the next size up.
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
        replace_cell [get_cells [$driver getName]] BUFx16f_ASAP7_75t_L
      }
    }
  }
}

# Constraints with the tree built
# Port delays now count from the mean arrival at the registers, which the
# constraints work out only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# Setup at SS, then hold at FF. Hold buffers keep the setup margin too.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold
unset ::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts [format "Clock tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
