# Partition repair on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
stage_start route_eco
read_corner_stage 8_route.odb
read_built_constraints
set_wires
set block [ord::get_db_block]

# Pins of a net, with the masters and places of their instances
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

# Read the routed parasitics at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [level_path 8_route.spef]
}
report_corner_slack extracted
check_electrical extracted

# Rebuild the global route
#
# Incremental routing starts from a global route, and the database keeps
# only the detailed wires.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_iterations 100

# Repair with the extracted parasitics
#
# Cells that repair does not touch are locked, so that only new and resized
# cells move when they are legalized.
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_hold_with_scan
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Legalize again with every cell free
#
# A new cell that finds no room among the locked ones is left overlapping,
# so the neighbours may then move too. Their nets are routed again below.
if {[catch {check_placement} result]} {
  puts "route_eco: legalizing again with every cell free, after: $result"
  detailed_placement
}
if {[catch {check_placement -verbose} result]} {
  stage_fail "check_placement after repair: $result"
}

# Remove the wires of every changed net
#
# A net whose pins or cells changed or moved is routed again. New nets have
# no wires yet.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "route_eco: $changed nets changed"
global_route -end_incremental -congestion_report_file [level_path reports/route_eco.congestion.rpt]

# Route the changed nets in detail
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1 \
  -output_drc [level_path reports/route_eco.drc.rpt]
set violations [detailed_route_num_drvs]
puts "route_eco: $violations violations after detailed routing"
check_antennas -report_file [level_path reports/route_eco.antennas.txt]
global_connect

# Save the database before extraction, which drops the router's patches
write_stage 8_1_route_eco.odb

# Report the repaired partition
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [level_path 8_1_route_eco.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [level_path 8_1_route_eco.spef]
}
report_corner_slack route_eco
check_electrical route_eco
set cells [standard_cells]
puts [format "cells: %d, %.1f um2" [llength $cells] [instance_area $cells]]
stage_end
