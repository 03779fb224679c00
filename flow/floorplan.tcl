# Die and core from the netlist's area, or the outline frozen at RTL freeze

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set context_width 0.0
set context_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set area [expr {$width * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq "fakeram_256x128"} {
    set context_width $width
    incr context_count
  }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]

# The 256x128 macros stand in back-to-back pairs along the south edge, with
# channels of 16 um between pairs and at the west end and 24 um at the east end.
# Narrower channels leave rows too short for taps, so a small netlist widens
# the core instead of squeezing them.
set pairs [expr {$context_count / 2}]
set south_width [expr {$pairs * 2 * $context_width + ($pairs + 1.5) * 16.0}]
if {$core_width < $south_width} {
  set core_width $south_width
}
set core_height [expr {$core_area / $core_width}]

# Whole sites across and an even number of rows up, so both rails close.
# The north macros hang from the core's top edge, and their M4 pins meet the
# tracks only if that edge is also on the M4 pitch, so the height and margin
# go in steps of both (2.16 um).
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_pair [expr {2 * [$site getHeight]}]
set track_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set divisor $row_pair
set remainder $track_pitch
while {$remainder != 0} {
  lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set step [expr {$row_pair / $divisor * $track_pitch / double($dbu)}]

set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $step) * $step}]
set margin [expr {max(1, round($::env(CORE_MARGIN) / $step)) * $step}]

# A frozen outline replaces the size from the area. It must still sit on the
# same site and track steps.
if {[info exists ::env(FROZEN_CORE_SIZE)]} {
  lassign $::env(FROZEN_CORE_SIZE) core_width core_height
  if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
      abs($core_height / $step - round($core_height / $step)) > 1e-6} {
    error "frozen core $core_width x $core_height is off the site or track step"
  }
}
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin}] [expr {$core_top + $margin}]]
unset ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Setup margin of this stage's repair
set ::env(SETUP_SLACK_MARGIN) $::env(FLOORPLAN_SETUP_MARGIN)
