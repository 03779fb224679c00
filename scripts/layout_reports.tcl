# Layout figures that sign-off does not measure, one line each: name, value, target, verdict

# The report is emptied first, so a run that stops early leaves no old verdicts.
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "6_final"}]
set report_file [expr {[info exists ::env(LAYOUT_REPORTS)] ? $::env(LAYOUT_REPORTS) : "$::env(WORK_HOME)/reports.txt"}]
set report [open $report_file w]
puts $report "# $stage, written by scripts/layout_reports.tcl"
flush $report
set failures 0

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc

# Wires: extracted on the final layout, estimated on earlier stages
if {$stage eq "6_final"} {
  read_spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : "$::env(WORK_HOME)/6_final.spef"}]
} else {
  estimate_parasitics -placement
}

# A target can be tightened from the environment, which is how each check
# was seen to fail.
proc target {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc figure {name value target passed} {
  set verdict [expr {$passed ? "pass" : "fail"}]
  puts $::report [format "%-26s %-46s %-8s %s" $name $value $target $verdict]
  flush $::report
  puts "figure: $name $value $target $verdict"
  if {!$passed} {
    incr ::failures
  }
}

# A section that stops on an error fails its figures instead of passing them.
proc measure {names body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "error: $message"
    foreach name $names {
      figure $name none - 0
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Cells by threshold voltage
# Cells are what the netlist uses, so macros, taps, fill and decaps stay out.
measure slvt_share {
  set cells 0
  set by_vt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      continue
    }
    incr cells
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      error "no threshold voltage in the name of [$master getName]"
    }
    dict incr by_vt $vt
  }
  foreach vt {SL L R} {
    if {![dict exists $by_vt $vt]} {
      dict set by_vt $vt 0
    }
  }
  puts [format "cells %d: SLVT %d, LVT %d, RVT %d" $cells [dict get $by_vt SL] [dict get $by_vt L] [dict get $by_vt R]]
  set share [expr {100.0 * [dict get $by_vt SL] / $cells}]
  set limit [target LAYOUT_SLVT_MAX 35]
  figure slvt_share [format "%.1f%%" $share] "<=$limit%" [expr {$share <= $limit}]
}

# Utilization at the start, after placement and now
# The floorplan rounds the core up to whole rows and tracks, so the start
# lies up to a point below the setting and never above it. The earlier
# figures are taken from their own reports, which must show this core.
proc core_of {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp $pattern $text -> width height utilization]} {
    error "$file has no line that matches '$pattern'"
  }
  if {abs($width - $::core_width) > 0.01 || abs($height - $::core_height) > 0.01} {
    error [format "%s shows a core of %s x %s um, this layout %.2f x %.2f um" $file $width $height $::core_width $::core_height]
  }
  return $utilization
}

measure utilization_start {
  set start [core_of $::env(LOG_DIR)/2_1_floorplan.log {Floorplan: .* core ([0-9.]+) x ([0-9.]+) um at ([0-9.]+)%}]
  set setting [target LAYOUT_START_UTILIZATION 62]
  figure utilization_start "$start%" "[expr {$setting - 1}]-$setting%" [expr {$start >= $setting - 1 && $start <= $setting}]
}

set most [target LAYOUT_UTILIZATION_MAX 72]
measure utilization_placed {
  set placed [core_of $::env(WORK_HOME)/place_report.txt \
    {core ([0-9.]+) x ([0-9.]+) um\s+cells [^\n]*\s+utilization ([0-9.]+)%}]
  figure utilization_placed "$placed%" "<=$most%" [expr {$placed <= $most}]
}

measure utilization {
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
  }
  set final [expr {100.0 * $used_area / ($core_width * $core_height)}]
  figure utilization [format "%.1f%%" $final] "<=$most%" [expr {$final <= $most}]
}

# Clock arrival at every register and SRAM clock pin
# Each pin's latency is midway between its early and late arrival, as the
# port budgets count it, for every clock that reaches it rising. Both clocks
# rise at time zero.
set scenes {slow fast}
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
set latency {}
set instance_of {}
set macro_pins {}
measure [lmap clock $clocks {string cat insertion_delay_ $clock}] {
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "[get_full_name $clock] is ideal in $stage.sdc, so no tree is timed"
    }
  }
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [get_full_name [get_cells -of_objects $pin]]
    dict set instance_of $name $instance
    if {[[[$block findInst $instance] getMaster] isBlock]} {
      dict set macro_pins $name 1
    }
    foreach scene $scenes {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
      if {$found eq {}} {
        lappend unclocked "$name at $scene"
      }
      foreach {-> clock early late} $found {
        dict set latency $clock $scene $name [expr {($early + $late) / 2}]
      }
    }
  }
  if {$unclocked ne {}} {
    error "[llength $unclocked] register clock pins with no rising clock, such as [lrange $unclocked 0 2]"
  }

  foreach clock $clocks {
    set passed [dict exists $latency $clock]
    set values {}
    foreach scene $scenes {
      if {!$passed || ![dict exists $latency $clock $scene]} {
        set passed 0
        continue
      }
      set registers {}
      set srams {}
      dict for {name time} [dict get $latency $clock $scene] {
        if {[dict exists $macro_pins $name]} {
          lappend srams $time
        } else {
          lappend registers $time
        }
      }
      set all [concat $registers $srams]
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set least [tcl::mathfunc::min {*}$all]
      set sram_range [expr {$srams eq {} ? "" :
        [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]}]
      puts [format "%s at %s: %d registers %.1f to %.1f ps, %d SRAMs %s" $clock $scene [llength $registers] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [llength $srams] $sram_range]
      if {$least <= 0} {
        set passed 0
      }
      lappend values [format "%s:%.1f/%.1f/%.1f" $scene $least $mean [tcl::mathfunc::max {*}$all]]
    }
    figure insertion_delay_$clock "[join $values ,]ps" timed $passed
  }
}

# Registers on port paths
# These are the registers that capture from a budgeted input or launch to an
# output, found from the timed paths so that case analysis counts. Each one's
# latency is held to its clock's mean over all registers, SRAMs aside. Sign-off
# allows 5% of the period or 30 ps on ASAP7, and we take the tighter figure.
measure port_register_skew {
  set unbudgeted {clk rst_n axil_rst_n scan_en test_mode}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $unbudgeted} {
      lappend inputs $port
    }
  }
  set port_registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -scenes slow \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$end ne ""} {
      dict set port_registers [get_full_name $end] 1
    }
  }
  set widest 16
  set starts_per_output {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes slow \
      -group_path_count 1000000 -endpoint_path_count $widest -unique_paths_to_endpoint] {
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$start eq ""} {
      continue
    }
    dict set port_registers [get_full_name $start] 1
    dict incr starts_per_output [get_full_name [get_property $path endpoint]]
  }
  dict for {output count} $starts_per_output {
    if {$count >= $widest} {
      error "$output has $count or more registers behind it, more than this count follows"
    }
  }

  set worst 0.0
  set worst_at ""
  foreach clock $clocks {
    foreach scene $scenes {
      if {![dict exists $latency $clock $scene]} {
        error "no clock arrival of $clock at $scene"
      }
      set times {}
      set port_times {}
      dict for {name time} [dict get $latency $clock $scene] {
        if {[dict exists $macro_pins $name]} {
          continue
        }
        lappend times $time
        if {[dict exists $port_registers [dict get $instance_of $name]]} {
          lappend port_times [list $name $time]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set farthest 0.0
      set farthest_pin ""
      foreach entry $port_times {
        lassign $entry name time
        if {abs($time - $mean) > $farthest} {
          set farthest [expr {abs($time - $mean)}]
          set farthest_pin $name
        }
      }
      puts [format "%s at %s: %d port registers, mean of all registers %.1f ps, farthest %s at %.1f ps from it" \
        $clock $scene [llength $port_times] $mean $farthest_pin $farthest]
      if {$farthest > $worst} {
        set worst $farthest
        set worst_at "$clock $scene $farthest_pin"
      }
    }
  }
  if {[dict size $port_registers] == 0} {
    error "no register on a port path"
  }
  puts "port registers: [dict size $port_registers], worst $worst_at"
  set limit [target LAYOUT_PORT_SKEW_MAX 30]
  figure port_register_skew [format "%.1fps" $worst] "<=${limit}ps" [expr {$worst <= $limit}]
}

# The faster bin
# Setup at SS with clk at 833 ps, so axil_clk at 1,666 ps, 25 ps of setup
# uncertainty and the port budgets at the same share of the period (333 ps
# west, 375 ps east, 833 ps on AXI4-Lite). The budgets are read again without
# -add_delay, because with it the earlier value on a port with a reference pin
# stays in force. The reset pins keep their 870 ps bound.
measure {eco_view_cells eco_view_wns} {
  set period [get_property [get_clocks clk] period]
  set faster 833.0
  set budgets {348 333 391 375 870 833}
  set sdc [open $::env(RESULTS_DIR)/$stage.sdc]
  set faster_sdc [file join [file dirname $report_file] ${stage}_faster.sdc]
  set scaled [open $faster_sdc w]
  puts $scaled "# Port delays of $stage.sdc at $faster ps, written by scripts/layout_reports.tcl"
  set count 0
  foreach line [split [read $sdc] \n] {
    if {![regexp {^set_(input|output)_delay } $line] || [string first " -max " $line] < 0} {
      continue
    }
    if {![regexp {^(set_\w+_delay) ([-0-9.]+) (.*)$} $line -> command delay rest]} {
      error "unread delay line in $stage.sdc: $line"
    }
    set delay [expr {double($delay)}]
    set key [format %g $delay]
    set new [expr {[dict exists $budgets $key] ? [dict get $budgets $key] : $delay * $faster / $period}]
    puts $scaled "$command $new [string map {" -add_delay" ""} $rest]"
    incr count
  }
  close $sdc
  close $scaled
  if {$count == 0} {
    error "$stage.sdc sets no port delay"
  }

  puts [format "faster bin: from a WNS of %.1f ps at %.0f ps" [worst_slack -max -scene slow] $period]
  set propagated [get_property [get_clocks clk] is_propagated]
  create_clock -name clk -period $faster [get_ports clk]
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  set_clock_uncertainty -setup 25 [all_clocks]
  read_sdc $faster_sdc
  foreach {clock expected} [list clk $faster axil_clk [expr {2 * $faster}]] {
    if {abs([get_property [get_clocks $clock] period] - $expected) > 0.01} {
      error "$clock has a period of [get_property [get_clocks $clock] period] ps, not $expected"
    }
  }
  puts "faster bin: $count port delays from $faster_sdc"

  set cells_on_paths {}
  set failing_ends 0
  set most_ends 1000000
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $most_ends \
      -endpoint_path_count 1 -slack_max 0] {
    incr failing_ends
    foreach point [get_property $path points] {
      foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
        dict set cells_on_paths [get_full_name $cell] 1
      }
    }
  }
  if {$failing_ends >= $most_ends} {
    error "$failing_ends failing endpoints or more, more than this count follows"
  }
  set wns [worst_slack -max -scene slow]
  puts [format "faster bin: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, %d distinct cells on their paths of %d" \
    $wns [total_negative_slack -max -scene slow] $failing_ends [dict size $cells_on_paths] $cells]
  set share [expr {100.0 * [dict size $cells_on_paths] / $cells}]
  set most_share [target LAYOUT_ECO_CELLS_MAX 2]
  figure eco_view_cells [format "%.2f%%" $share] "<$most_share%" [expr {$share < $most_share}]
  set least_wns [target LAYOUT_ECO_WNS_MIN -40]
  figure eco_view_wns [format "%.1fps" $wns] ">${least_wns}ps" [expr {$wns > $least_wns}]
}

close $report
if {$failures > 0} {
  puts "Layout reports: $failures of the figures in $report_file failed"
  exit 1
}
puts "Layout reports: every figure in $report_file met its target"
