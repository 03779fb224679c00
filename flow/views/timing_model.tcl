# Liberty model of a routed revision at one corner, in a session of its own

source [file join [file dirname [info script]] load.tcl]
set name $::env(VIEWS_NAME)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# With several corners loaded, the fast model took the slow corner's
# clock-to-output, so each session reads the libraries of its corner alone.
read_corner_libraries [list $corner]
check_libraries
read_spef $out/${name}_$corner.spef

# Constraints without the driving cell
# A model writer can count the clock port's driver into every arc, which the
# top would then count again, so the mode's SDC is read without its
# set_driving_cell commands.
set sdc_in [open $::env(VIEWS_MODEL_SDC)]
set commands {}
set command ""
set dropped 0
foreach line [split [read $sdc_in] "\n"] {
  if {$command eq "" && [regexp {^\s*#} $line]} {
    append commands $line "\n"
    continue
  }
  append command $line "\n"
  if {![info complete $command] || [string match {*\\} $line]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\M} $command]} {
    incr dropped
  } else {
    append commands $command
  }
  set command ""
}
close $sdc_in
foreach line [split $commands "\n"] {
  if {![regexp {^\s*#} $line] && [string first set_driving_cell $line] >= 0} {
    error "views: $::env(VIEWS_MODEL_SDC) sets a driving cell inside another command: $line"
  }
}
set sdc_file $out/work/${name}_${corner}_model.sdc
set sdc_out [open $sdc_file w]
puts -nonewline $sdc_out $commands
close $sdc_out
puts "views: $dropped set_driving_cell command(s) left out of $sdc_file"

set ::clock_tree_built 1
read_sdc $sdc_file

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${name}_$corner -cell_name $::env(VIEWS_CELL) $out/${name}_$corner.lib
