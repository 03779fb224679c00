# Synthesis buffers free again for repair
foreach inst $::held_buffers {
  $inst setDoNotTouch 0
}
