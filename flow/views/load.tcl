# Routed design of one revision, from its database or its DEF

set design_file $::env(VIEWS_DESIGN)
if {![file exists $design_file]} {
  error "views: no routed design at $design_file"
}

if {[file extension $design_file] eq ".def"} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_def $design_file
} else {
  read_db $design_file
}

# Liberty of one corner, or of each named corner in turn
proc read_corner_libraries {corners} {
  foreach corner $corners {
    set files $::env(VIEWS_LIBS_$corner)
    if {$files eq ""} {
      error "views: no Liberty files for corner $corner"
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Every cell with signal pins must have a timing view, or its arcs would be lost
proc check_libraries {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists checked($master)]} {
      continue
    }
    set checked($master) 1
    set signals [lsearch -all -inline -not -regexp [lmap mterm [[$inst getMaster] getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {$signals ne {} && [get_lib_cells -quiet */$master] eq ""} {
      lappend missing $master
    }
  }
  if {$missing ne {}} {
    error "views: no Liberty view for [llength $missing] cells: [lrange $missing 0 9]"
  }
}
