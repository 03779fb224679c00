# Spare cells for later metal-only changes
#
# A group of common gates stands at each point of a grid over the core, and
# a tie-low cell of its own holds every input low. The outputs are left
# open. The detailed placer legalizes the groups with the rest, and the
# cells are kept from repair so no later step removes or resizes them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_masters {
  INVx2_ASAP7_75t_L
  BUFx2_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_pin L

# Candidate points on a grid of 16 by 12 over the core, each at the middle
# of its cell. Points on a macro or its halo are dropped, and 48 of the rest
# are taken at even steps, so the groups spread over the cell rows.
set columns 16
set rows 12
set groups_wanted 48
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# Macros and their halos, where a group must not land
set keep_out {}
set halo [expr {int(6.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_blocked {x y keep_out} {
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + int(($column + 0.5) * $core_width / $columns)}]
    set y [expr {[$core yMin] + int(($row + 0.5) * $core_height / $rows)}]
    if {![spare_blocked $x $y $keep_out]} {
      lappend points [list $x $y]
    }
  }
}
if {[llength $points] < $groups_wanted} {
  error "only [llength $points] free points for $groups_wanted spare groups"
}

set group 0
for {set pick 0} {$pick < $groups_wanted} {incr pick} {
  lassign [lindex $points [expr {$pick * [llength $points] / $groups_wanted}]] x y
  set tie [odb::dbInst_create $block $tie_master spare_tie_$group]
  set net [odb::dbNet_create $block spare_low_$group]
  [$tie findITerm $tie_pin] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set index 0
  foreach name $spare_masters {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    $inst setLocation [expr {$x + ($index + 1) * int(1.0 * $dbu)}] $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr index
  }
  $net setDoNotTouch 1
  incr group
}
puts "Spare cells: $group groups of [llength $spare_masters] gates, each with its tie cell"
