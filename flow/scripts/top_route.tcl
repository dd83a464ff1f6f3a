# Top detailed route and fill

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
stage_start route
read_top_stage 7_global_route.odb
read_built_constraints
set_wires
if {![grt::have_routes]} {
  stage_fail "7_global_route.odb holds no global route"
}

# Route in detail up to M7
#
# The router takes its layers from set_routing_layers, and reaches the
# cells' M1 pins from M2.
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1 \
  -output_drc [level_path reports/route.drc.rpt] -drc_report_iter_step 10
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  write_stage 8_route_violations.odb
  stage_fail "$violations routing violations left after detailed routing, database in [level_path 8_route_violations.odb]"
}

# Save the routed database ahead of fill
#
# A failure in fill or its placement check would otherwise lose the routes.
write_stage 8_0_routed.odb

# Check antennas
check_antennas -report_file [level_path reports/route.antennas.txt]

# Fill the rows
#
# The fill has no decap, since decap cells placed after routing can break
# spacing to the routed wires.
#
# The detailed placer fills each threshold voltage's rows with fillers of its
# own implant, so every flavour in use needs its fillers.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  foreach cell $::env(ROUTED_FILL_CELLS) {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
if {[catch {check_placement -verbose} result]} {
  stage_fail "check_placement after fill: $result"
}
global_connect
check_supplies 0

write_stage 8_route.odb
stage_end
