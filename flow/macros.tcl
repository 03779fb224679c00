# Macro placement along the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Instances of one macro under one unit, in index order
proc macros_of {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master_name under $pattern, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Macros start on a placement site, so the cut rows line up with them
set ::site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc on_site {x} {
  return [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set contexts [macros_of fakeram_256x128 {g_bank*} 8]
set bodies [macros_of fakeram_256x128 {u_desc_store*} 4]
set links [macros_of fakeram7_256x34 {g_bank*} 8]
set descriptor_links [macros_of fakeram7_256x34 {u_desc_store*} 4]
set wheels [macros_of fakeram7_256x32 {u_calendar*} 4]

# Places a row of back-to-back pairs at one height. The west macro of a pair
# keeps R0 with its pins on its west side, the east one is MY with its pins
# on its east side, so each faces the channel where its unit's logic sits.
# The two stand 0.54 um apart, since the M4 shapes along abutted edges break
# the wide-metal spacing of 0.072 um.
set ::pair_gap 0.54

proc place_pairs {macros y west_gap gap} {
  set x [expr {$::core_left + $west_gap}]
  foreach {west east} $macros {
    set x [on_site $x]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0 -exact
    set x [on_site [expr {$x + [width_of $west] + $::pair_gap}]]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation MY -exact
    set x [expr {$x + [width_of $east] + $gap}]
  }
}

proc row_width {macros} {
  set width [expr {[llength $macros] / 2 * $::pair_gap}]
  foreach inst $macros {
    set width [expr {$width + [width_of $inst]}]
  }
  return $width
}

# South: context pairs west to east by bank, then the descriptor bodies.
# The east end gets one and a half channels for the segmenters.
set south [concat $contexts $bodies]
set south_pairs [expr {[llength $south] / 2}]
set south_gap [expr {($core_right - $::core_left - [row_width $south]) / ($south_pairs + 1.5)}]
if {$south_gap < 16.0} {
  error [format "south channels of %.1f um are under 16 um" $south_gap]
}
place_pairs $south $core_bottom $south_gap $south_gap

# North: link pairs above their banks, then descriptor links and wheels
set north [concat $links $descriptor_links $wheels]
set north_pairs [expr {[llength $north] / 2}]
set north_gap [expr {($core_right - $::core_left - [row_width $north]) / ($north_pairs + 1)}]
if {$north_gap < 16.0} {
  error [format "north channels of %.1f um are under 16 um" $north_gap]
}
set north_y [expr {$core_top - [height_of [lindex $north 0]]}]
place_pairs $north $north_y $north_gap $north_gap

set band [expr {$north_y - $core_bottom - [height_of [lindex $south 0]]}]
if {$band < 16.0} {
  error [format "the band between the macro rows is %.1f um" $band]
}

foreach inst [concat $south $north] {
  $inst setPlacementStatus FIRM
}

puts [format "Macros: south channels %.1f um, north channels %.1f um, middle band %.1f um" \
  $south_gap $north_gap $band]
