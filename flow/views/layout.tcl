# Abstract, netlists and parasitics of a routed revision

source [file join [file dirname [info script]] load.tcl]
set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)

# Abstract
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# Netlists
# Fill, decap and tap cells have no signal pins and leave the plain netlist;
# the netlist with supplies keeps every instance, as LVS wants it.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_pg.v

# Parasitics
# The platform's LEF gives M8 and M9 no resistance, so they get the extraction
# rules' values instead of a guess. Signals stay on M1 to M7 in any case.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ASAP7 has one set of extraction rules, and sign-off extracts every corner
# with it, so one extraction serves all three corner files.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $out/${name}_$corner.spef
}
