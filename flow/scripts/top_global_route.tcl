# Top global route

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
stage_start global_route
read_top_stage 6_cts.odb
read_constraints $::env(SDC_FILE)
set_wires

# Read the constraints again with the clocks propagated
#
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen as the constraints are read, so the wires are estimated
# first.
estimate_parasitics -placement
read_built_constraints

# Route globally on M2 to M7
#
# The partitions take M1 to M6 over their own area, so the top crosses
# them on M7 alone.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file [level_path reports/global_route.congestion.rpt]
estimate_parasitics -global_routing
report_corner_slack routed

# Repair with the routed parasitics
#
# Cells that the repair adds or moves are routed again incrementally.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_hold_with_scan

# Route the repaired cells
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair what the new routes leave
#
# Until they are routed, the nets that repair changed are estimated from
# placement, and their routes can then break the slew limit or setup.
# Repair is repeated with the routes, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set violations [check_electrical round_$round]
  set setup [worst_slack -max]
  puts [format "global route round %d: %d electrical violations, setup %.1f ps" $round $violations $setup]
  if {!$violations && $setup >= 0} break
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
if {[catch {check_placement -verbose} result]} {
  stage_fail "check_placement after repair: $result"
}
global_connect

# Repair antennas
#
# The ASAP7 technology LEF states no antenna rule, so this is expected to
# find nothing.
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file [level_path reports/global_route.antennas.txt]

# Report the stage
estimate_parasitics -global_routing
report_corner_slack global_route
report_stage_timing global_route
check_electrical global_route
set cells [standard_cells]
puts [format "cells: %d, %.1f um2" [llength $cells] [instance_area $cells]]

write_guides [level_path route.guide]
write_stage 7_global_route.odb
stage_end
