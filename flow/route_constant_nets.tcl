# Slew on the nets of scan_en and test_mode

# Both are held at 0 in the functional constraints, so no repair sees the
# slew on their trees, and the moves of later repairs stretch them. scan_en's
# tree to 26,000 pins came out up to 70 ps over the limit once routed. The
# cases are lifted here, so that the slew repair on the global routes
# covers these trees too, and then set again.
set constant_ports [get_ports {scan_en test_mode}]
unset_case_analysis $constant_ports
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental

set_case_analysis 0 $constant_ports
estimate_parasitics -global_routing
