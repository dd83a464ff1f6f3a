# Last fixes on the routed top, after the repair rounds
#
# Reads ECO_INPUT.odb with its extracted ECO_INPUT.spef and writes
# ECO_OUTPUT.odb. Run 043's third round left two kinds of miss that the
# rounds' repair does not reach:
#
# * Scan enable pins above the slew limit. The rounds repair slew in the
#   functional mode, where scan_en is held at 0, so the scan enable tree
#   is not repaired; four SE pins of one entry gate's split copies in fill
#   buffer 0 read 338 to 389 ps against 320.
# * A hold endpoint that repair_timing leaves (RSZ-0064): u_partition0's
#   vtx_ready at -4.4 ps at the fast corner.
#
# Slew is repaired here with scan_en free, as in the partition's rounds,
# and each hold endpoint left gets delay cells in front of its pin, one at
# a time while its hold slack is negative and its setup slack allows it.
# Only the changed nets and their neighbours are routed again, as in the
# rounds.

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_round.tcl]
source [file join [file dirname [info script]] eco_reroute.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
stage_start $output
read_top_stage $input.odb
read_constraints $::env(SDC_FILE)
set_wires
set block [ord::get_db_block]

# Pins of a net, with the footprints and places of their instances
proc fix_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation]]
  }
  return [lsort $pins]
}

# Endpoints with negative hold slack at a corner
proc hold_misses {corner} {
  set pins {}
  foreach path [find_timing_paths -corner $corner -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
  }
  return $pins
}

# Worst slack in ps of the paths to a pin (delay min or max)
proc pin_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    stage_fail "no $delay path to $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

# Read the routed parasitics at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [level_path $input.spef]
}
read_built_constraints
report_corner_slack extracted
set electrical [check_electrical extracted]
unset_case_analysis [get_ports scan_en]
set scan_electrical [check_electrical extracted_shift]
set_case_analysis 0 [get_ports scan_en]
pass_clean_round $input $output [expr {$electrical + $scan_electrical}]

# Take the fill out and rebuild the global route, as in the rounds
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_iterations 100
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [fix_net_pins $net]
}
set cells_before [cell_snapshot $block]
set wired_before [wired_nets $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Repair slew with scan_en free
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
report_corner_slack slew

# Delay cells in front of each hold endpoint left
#
# A cell goes in front of the endpoint's pin, next to it, while the pin's
# hold slack is negative, three at most; the stage fails where a cell
# would leave the pin's setup slack negative, or where three do not meet
# hold.
set delay_buffer $::env(DELAY_BUFFER)_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set added 0
foreach pin [hold_misses fast] {
  set sta_pin [get_pins $pin]
  set iterm [sta::sta_to_db_pin $sta_pin]
  lassign [box_centre [$iterm getBBox]] x y
  set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 1.0}]]
  for {set count 1} {[pin_slack $sta_pin min] < 0} {incr count} {
    if {$count > 3} {
      stage_fail "$pin still misses hold by [format %.1f [expr {-[pin_slack $sta_pin min]}]] ps after three delay cells"
    }
    set name hold_fix_${output}_$added
    insert_buffer -buffer_cell $delay_buffer -load_pins $sta_pin -location $location \
      -buffer_name $name -net_name ${name}_net
    incr added
    set setup [pin_slack $sta_pin max]
    puts [format "hold fix: %s behind %d delay cells, hold %.1f ps, setup %.1f ps" $pin $count \
      [pin_slack $sta_pin min] $setup]
    if {$setup < 0} {
      stage_fail "a delay cell in front of $pin leaves its setup slack at [format %.1f $setup] ps"
    }
  }
}
puts "hold fix: $added delay cells"
report_corner_slack hold_fix
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} result]} {
  stage_fail "check_placement after the fixes: $result"
}

# Remove the wires of every changed net and of the nets beside it
set ::eco_top_level 2
set touched [touched_cells $block $cells_before]
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [fix_net_pins $net]} {
    lappend changed_nets $net
  }
}
foreach name $wired_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL" || $net in $changed_nets} continue
  lappend changed_nets $net
}
if {![llength $changed_nets] && ![llength $touched]} {
  stage_fail "the fixes changed no net and no cell, while $input has misses"
}
set neighbours [eco_neighbour_nets $block $changed_nets $touched $::env(ECO_NEIGHBOUR_UM)]
foreach net [concat $changed_nets [lmap name $neighbours {$block findNet $name}]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_fix: [llength $changed_nets] nets changed, [llength $neighbours] nets beside them and\
  [llength $touched] new, moved or resized cells routed again"
global_route -end_incremental -allow_congestion -congestion_report_file [level_path reports/$output.congestion.rpt]
route_or_list_pin $output -droute_end_iter 40 -verbose 1 -output_drc [level_path reports/$output.drc.rpt]
set violations [detailed_route_num_drvs]
puts "route_fix: $violations violations after detailed routing"
if {$violations > 0} {
  stage_fail "$violations routing violations left, see [level_path reports/$output.drc.rpt]"
}
check_antennas -report_file [level_path reports/$output.antennas.txt]
write_stage ${output}_routed.odb

# Fill the rows again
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
write_stage $output.odb
set cells [standard_cells]
puts [format "cells: %d, %.1f um2" [llength $cells] [instance_area $cells]]
stage_end
