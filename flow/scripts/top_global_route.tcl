# Top global route

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
stage_start global_route
read_top_stage 6_cts.odb
read_constraints $::env(SDC_FILE)
set_wires

# Take the non-default rules off the clock nets
#
# Incremental global routing stopped on a delay cell's clock net with a
# heap underflow (GRT-0183) while the tree kept its rules.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "global route: non-default rules taken off $ruled nets"

# Route globally on M2 to M7
#
# The partitions take M1 to M6 over their own area, so the top crosses
# them on M7 alone.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file [level_path reports/global_route.congestion.rpt]
estimate_parasitics -global_routing

# Read the constraints again with the clocks propagated
#
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen as the constraints are read. With routed wires the
# registers' arrivals move apart from placement's estimate, so the register
# is chosen from the routes.
read_built_constraints
report_corner_slack routed

# Bring the partition pins back to their targets with the routed wires
#
# The routed wires change the register trees more than the chains to the
# partitions. Each early pin gets delay cells in front of the repeater that
# drives it, and the new cells are routed before the next round. The
# detailed placer is set up first, since buffer insertion legalizes each
# new cell with it.
set partitions [lsort [lmap inst [block_macros] {
  expr {[[$inst getMaster] getName] eq "mpa_partition" ? [$inst getName] : [continue]}
}]]
set views [dict create slow $::env(PARTITION_SLOW_LIB) fast $::env(PARTITION_FAST_LIB)]
set delay_buffer $::env(DELAY_BUFFER)_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set tolerance $::env(PARTITION_CLOCK_TOLERANCE)
detailed_placement
foreach clock {core_clk fab_clk} {
  set insertion [dict map {corner view} $views {view_insertion $view $clock}]
  set added 0
  for {set round 1} {$round <= 6} {incr round} {
    set moves [delay_early_partition_pins $clock $insertion $partitions $delay_buffer $tolerance [expr {2.0 * $tolerance}] \
      "routed round $round" routed_delay $added]
    incr added $moves
    if {!$moves} break
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  report_partition_clocks $clock $insertion $partitions routed
  puts "clock tree: $added delay cells on $clock after routing"
}
report_corner_slack rebalanced

# Repair with the routed parasitics
#
# Cells that the repair adds or moves are routed again incrementally.
# Repair keeps 20% of the slew and capacitance limits in hand, since the
# partition's extracted slews came out up to 20% over its global route
# estimates (run 025).
set slew_margin 20
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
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
  set hold [worst_slack -min]
  puts [format "global route round %d: %d electrical violations, setup %.1f ps, hold %.1f ps" $round $violations $setup $hold]
  if {!$violations && $setup >= 0 && $hold >= 0} break
  if {[catch {repair_design -slew_margin $slew_margin -cap_margin $slew_margin} message]} {
    puts "global route round $round: repair_design stopped, $message"
  }
  upsize_slow_drivers [level_path reports/global_route.round_$round.electrical.txt]
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

  # Hold moves with the routes too: run 028 ended this stage at -5.3 ps
  repair_hold_with_scan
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
