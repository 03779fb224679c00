# Synthesis buffers held through global placement

# Timed placement first strips every buffer, and the slew repair after it
# then strings slow chains onto the wide nets that synthesis had split, so
# its buffers are kept until the placer is done.
set ::held_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend ::held_buffers $inst
  }
}
puts "Placement holds [llength $::held_buffers] synthesis buffers"
