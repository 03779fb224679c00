# Constraints of one mode as the routed revision reads them, written out flat

source [file join [file dirname [info script]] load.tcl]
set name $::env(VIEWS_NAME)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)

# Every corner at once, so that the reference pin of each port budget is the
# register nearest the mean clock arrival at all of them.
define_corners {*}$::env(VIEWS_CORNERS)
read_corner_libraries $::env(VIEWS_CORNERS)
check_libraries
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -corner $corner $out/${name}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -digits 4 $out/${name}_$mode.sdc
