# Top placement

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] top_scan.tcl]
source [file join [file dirname [info script]] top_spares.tcl]
stage_start place
read_top_stage 3_pdn.odb
read_top_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set flavour $::env(PRIMARY_VT_TAG)

# Swap in the scan flops
#
# The reset bridges keep their plain flops, which stay off the chains.
set bridges {u_core_reset_bridge.* u_fab_reset_bridge.*}
swap_scan_flops scan_en $bridges
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set bridge 0
  foreach pattern $bridges {
    if {[string match $pattern [$inst getName]]} {
      set bridge 1
    }
  }
  if {!$bridge} {
    stage_fail "flop [$inst getName] is still plain"
  }
}
puts "scan: [plain_flops] plain flops, all in the reset bridges"
global_connect

# Place globally
global_placement -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_stage_timing global_placement
write_stage 4_1_global_place.odb

# Insert the spare groups
#
# They must reach every placeable point within SPARE_REACH and take at least
# SPARE_AREA_SHARE of the cell area.
set partitions [lmap index {0 1 2 3} {$block findInst u_partition$index}]
set logic_area [instance_area [lmap inst [standard_cells] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
  set inst
}]]
set centres [insert_top_spare_groups $partitions $::env(SPARE_GRID) $::env(SPARE_NORTH_PITCH) $::env(SPARE_REACH) \
  core_clk scan_en $flavour]
global_connect
protect_spares
set spare_cells [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
set spare_share [expr {100.0 * [instance_area $spare_cells] / $logic_area}]
lassign [spare_reach $centres] reach farthest
puts [format "spares: %d groups, %.2f%% of %.1f um2 of cells, every row within %.1f um of one (farthest at %.1f, %.1f um)" \
  [llength $centres] $spare_share $logic_area $reach {*}$farthest]
if {$reach > $::env(SPARE_REACH)} {
  stage_fail "a row lies [format %.1f $reach] um from the nearest spare group"
}
if {$spare_share < $::env(SPARE_AREA_SHARE)} {
  stage_fail "spares take [format %.2f $spare_share]% of the cell area"
}

# Stitch the chains
stitch_top_chains $::env(TOP_SCAN_CHAINS) $::env(SCAN_CHAIN_LENGTH) $::env(SCAN_BAND_HEIGHT)
join_partition_chains $::env(TOP_SCAN_CHAINS) 12

# Estimate the wires again, since stitching removed the tied scan nets.
estimate_parasitics -placement

# Buffer the ports, repair and legalize
#
# The scan enable is freed while the ports are buffered and the nets are
# repaired, since both leave a net alone that case analysis holds constant,
# and its tree must be built. Timing is then repaired in functional mode.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement

# Repair the slews that legalization stretched, and place the new buffers
#
# Legalization moves cells in the crowded gap under the partitions by up to
# 46 um, so the repair is repeated, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set violations [check_electrical legalized_$round]
  if {!$violations} break
  repair_design -slew_margin 10 -cap_margin 10
  upsize_slow_drivers [level_path reports/place.legalized_$round.electrical.txt]
  detailed_placement
}
optimize_mirroring
if {[catch {check_placement -verbose} result]} {
  stage_fail "check_placement: $result"
}
global_connect

# Check the stage
check_macros $::env(MACRO_HALO)
check_supplies
check_constrained
estimate_parasitics -placement
set electrical [level_path reports/place.electrical.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
set violations [regexp -all {VIOLATED} [read_file $electrical]]
if {$violations} {
  stage_fail "$violations slew, capacitance or fanout violations, see $electrical"
}
puts "electrical: no slew, capacitance or fanout violation"
report_stage_timing detailed_placement

# Report the plan's figures
set cells [standard_cells]
set slvt [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] *_SL]]
set spares [lmap inst $cells {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
puts [format "cells: %d, %.1f um2, %d spares (%.1f um2), SLVT %.1f%%" [llength $cells] [instance_area $cells] \
  [llength $spares] [instance_area $spares] [expr {100.0 * $slvt / [llength $cells]}]]

write_stage 4_place.odb
write_verilog [level_path 4_place.v]
stage_end
