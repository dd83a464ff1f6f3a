# Respin routing with the base's wiring held

source [file join [file dirname [info script]] ../../flow/scripts/common.tcl]
source [file join [file dirname [info script]] ../../flow/scripts/backend.tcl]
stage_start respin_route
read_corner_libraries
read_def [level_path held.def]
set_wires
puts "read [level_path held.def]"

# Keep the touched nets off earlier markers
#
# This router skips the corner spacing rule against special wiring, so
# respin_check.tcl checks the spliced result with every net regular. Each
# marker that it finds on a touched net becomes an obstruction on its layer,
# 50 nm larger on every side, which the next round routes around.
set keepouts [level_path respin_keepouts.txt]
if {[file exists $keepouts]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grow [expr {[$block getDbUnitsPerMicron] / 20}]
  set count 0
  foreach line [split [string trim [read_file $keepouts]] "\n"] {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]
    incr count
  }
  puts "route: $count keep-outs around earlier markers on touched nets"
}

# Route the regular nets
#
# Every net that the ECO left alone is special wiring in held.def, which
# the routers keep as it is and route around.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_iterations 100 -congestion_report_file [level_path reports/respin_route.congestion.rpt]
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1 \
  -output_drc [level_path reports/respin_route.drc.rpt]
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {$violations} {
  stage_fail "$violations routing violations, see [level_path reports/respin_route.drc.rpt]"
}
write_def [level_path routed.def]
stage_end
