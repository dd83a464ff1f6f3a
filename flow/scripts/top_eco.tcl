# Shared steps of the routed top's ECO stages after the repair rounds
#
# A stage reads its input and parasitics, calls eco_begin, makes its
# changes, fixes hold with eco_hold_fix where its changes need it, and ends
# with eco_finish, which legalizes the new and resized cells among locked
# ones, routes again only the changed nets and the nets beside them, fills
# the rows and writes the output. top_route_fix.tcl holds an older copy of
# these steps.

# Pins of a net, with the footprints and places of their instances
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation]]
  }
  return [lsort $pins]
}

# Take the fill out, rebuild the global route, note every net's pins and
# lock every placed cell
proc eco_begin {} {
  set block [ord::get_db_block]
  remove_fillers
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  global_route -congestion_iterations 100
  set ::eco_pins_before [dict create]
  foreach net [$block getNets] {
    dict set ::eco_pins_before [$net getName] [eco_net_pins $net]
  }
  set ::eco_cells_before [cell_snapshot $block]
  set ::eco_wired_before [wired_nets $block]
  set ::eco_locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
  global_route -start_incremental
}

# Endpoints with negative hold slack at a corner
proc eco_hold_misses {corner} {
  set pins {}
  foreach path [find_timing_paths -corner $corner -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
  }
  return $pins
}

# Worst slack in ps of the paths to a pin (delay min or max)
proc eco_pin_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    stage_fail "no $delay path to $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

# Delay cells in front of each hold endpoint
#
# A cell goes in front of the endpoint's pin, next to it, while the pin's
# hold slack is below margin ps, most at most; the stage fails where a
# cell would leave the pin's setup slack negative, or where most do not
# meet hold.
proc eco_hold_fix {label margin most} {
  set delay_buffer $::env(DELAY_BUFFER)_ASAP7_75t_$::env(PRIMARY_VT_TAG)
  set added 0
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  foreach pin $pins {
    set sta_pin [get_pins $pin]
    set iterm [sta::sta_to_db_pin $sta_pin]
    lassign [box_centre [$iterm getBBox]] x y
    set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 1.0}]]
    for {set count 1} {[eco_pin_slack $sta_pin min] < $margin} {incr count} {
      if {$count > $most} {
        stage_fail "$pin still misses hold by [format %.1f [expr {$margin - [eco_pin_slack $sta_pin min]}]] ps after $most delay cells"
      }
      set name hold_fix_${label}_$added
      insert_buffer -buffer_cell $delay_buffer -load_pins $sta_pin -location $location \
        -buffer_name $name -net_name ${name}_net
      incr added
      set setup [eco_pin_slack $sta_pin max]
      puts [format "hold fix: %s behind %d delay cells, hold %.1f ps, setup %.1f ps" $pin $count \
        [eco_pin_slack $sta_pin min] $setup]
      if {$setup < 0} {
        stage_fail "a delay cell in front of $pin leaves its setup slack at [format %.1f $setup] ps"
      }
    }
  }
  puts "hold fix: $added delay cells"
  return $added
}

# Legalize, route the changed nets and their neighbours, fill and write
#
# Cells on the list of pins without an access point from earlier attempts
# (eco_round.tcl) are moved first.
proc eco_finish {output} {
  set block [ord::get_db_block]
  set moved [move_access_cells $block [access_pins $output] $::env(ECO_ACCESS_SITES)]
  detailed_placement
  check_access_cells_moved $block $moved
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} result]} {
    stage_fail "check_placement after the changes: $result"
  }

  # Remove the wires of every changed net and of the nets beside it
  set ::eco_top_level 2
  set touched [touched_cells $block $::eco_cells_before]
  set changed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $::eco_pins_before $name] || [dict get $::eco_pins_before $name] ne [eco_net_pins $net]} {
      lappend changed_nets $net
    }
  }
  foreach name $::eco_wired_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL" || $net in $changed_nets} continue
    lappend changed_nets $net
  }
  if {![llength $changed_nets] && ![llength $touched]} {
    stage_fail "the stage changed no net and no cell"
  }
  set neighbours [eco_neighbour_nets $block $changed_nets $touched $::env(ECO_NEIGHBOUR_UM)]
  foreach net [concat $changed_nets [lmap name $neighbours {$block findNet $name}]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$output: [llength $changed_nets] nets changed, [llength $neighbours] nets beside them and\
    [llength $touched] new, moved or resized cells routed again"
  global_route -end_incremental -allow_congestion -congestion_report_file [level_path reports/$output.congestion.rpt]
  route_or_list_pin $output -droute_end_iter 40 -verbose 1 -output_drc [level_path reports/$output.drc.rpt]
  set violations [detailed_route_num_drvs]
  puts "$output: $violations violations after detailed routing"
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
}
