# Synthesis of rre: gatesyn tools/synth.tcl OUT_DIR flat|units RTL_FILES..

lassign $argv out_dir form
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count 4

# Slow-corner libraries
# LVT comes first and sets the units (ps and fF), SLVT follows for the sizer,
# and the fakeram views come last. RVT is left out: with it the sizer traded
# speed for leakage on half the cells and the first placement missed by 253 ps,
# against 160 ps with LVT and SLVT alone.
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set rams {fakeram_256x128 fakeram7_256x34 fakeram7_256x32}
foreach ram $rams {
    lappend libs $lib_dir/$ram.lib
}
read_liberty {*}$libs

# Cells kept out
# The platform's fractional sizes, scan flops and clock gates stay out as in the stock flow.
# Flip-flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1) stay out too, so the layout
# flow can swap every flop to SDFH. Sequential cells are LVT alone, and one ICG is freed
# again for clock gating.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}
unset_dont_use ICGx2_ASAP7_75t_L

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Layout estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach ram $rams {
    read_lef -library $platform/lef/$ram.lef
}
flow_source $platform/setRC.tcl

# A placed or floorplanned DEF of an earlier run gives real macro and pin places.
if {[info exists ::env(SYNTH_FLOORPLAN)] && $::env(SYNTH_FLOORPLAN) ne ""} {
    read_def $::env(SYNTH_FLOORPLAN)
}

# Synthesis aims 5% past the sign-off derate to leave room for placement. SLVT counts
# 30% larger than its twins, so the sizer takes it only where LVT and RVT miss.
set_layout_estimate -figures {derate 0.05 leak_price 0.3}

# Registers
# Every register of the RTL keeps its name and polarity, equal and constant ones too,
# so equivalence and the sign-off RTL check pair registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# All 28 SRAMs stay, also while a unit leaves a read port unused.
set_design_rules -keep_macros

# Clock gating where it pays
set_clock_gating -auto -cells ICGx2_ASAP7_75t_L -min_bits 4 -max_bits 16

# Sources
set rtl_options {-top rre -ignore_assertions}
if {[info exists ::env(BANKS)] && $::env(BANKS) ne ""} {
    lappend rtl_options -parameter BANKS=$::env(BANKS)
}
read_rtl {*}$rtl_options {*}$sources

# The units form keeps each unit as a module, only to count its cells.
if {$form eq "units"} {
    set_keep_hierarchy rre_clocks rre_csr rre_intake rre_desc_store rre_xbar rre_bank rre_calendar rre_segmenter
}

read_sdc -read_dir /opt/signoff constraints/rre_func.sdc

synthesize -effort high -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
if {$form eq "units"} {
    exit 0
}
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# Cell counts
# Logic cells leave out buffers and ties, as the sign-off size check does.
set counts [dict create cells 0 logic 0 flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
        dict incr counts logic
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        dict incr counts flops
    }
    if {[string match ICG* $master]} {
        dict incr counts clock_gates
    }
    dict incr counts [dict get {L LVT R RVT SL SLVT} [lindex [split $master _] end]]
}
set report [open $out_dir/cells.txt w]
dict for {name value} $counts {
    puts $report [format "%-14s %8d" $name $value]
}
puts $report [format "%-14s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
puts $report [format "%-14s %8.1f" cell_area_um2 $cell_area]
puts $report [format "%-14s %8.1f" macro_area_um2 $macro_area]
close $report

write_netlist $out_dir/rre.v
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints
