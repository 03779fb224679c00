# Synthesis buffers free again for repair
foreach inst $::held_buffers {
  $inst setDoNotTouch 0
}

# Spare cells go in once the placer has spread the logic.
source [file join [file dirname [info script]] spare_cells.tcl]
