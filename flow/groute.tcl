# Global route

source flow/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# Keep routing capacity for pin access and vias
# Metal2 and Metal3 carry the cells' pin access and most vias, so they give up the most.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and report the crowded places
# Overflow is reported rather than fatal, so that a crowded outline can be judged from its report.
global_route -congestion_report_file $build/congestion.rpt -allow_congestion -verbose

# Repair hold on the routes
# The routed wires take hold at the SRAM data inputs below the margin that placement estimates left.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion.rpt -allow_congestion

# Repair antennas on the routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $build/antenna.rpt
check_placement

# Report the result
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# Save the stage
write_db $build/groute.odb
write_def $build/groute.def
write_guides $build/groute.guide
