# Top repair on the routed database

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_round.tcl]
source [file join [file dirname [info script]] eco_reroute.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
source [file join [file dirname [info script]] ../../scripts/clock_report.tcl]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
stage_start $output
read_top_stage $input.odb
read_constraints $::env(SDC_FILE)
set_wires
set block [ord::get_db_block]

# Signal and clock nets named by a detailed routing marker report
proc marker_nets {report} {
  if {![file exists $report]} {
    stage_fail "no marker report $report"
  }
  set names {}
  foreach line [split [read_file $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Turn each marker of a detailed routing report into a routing obstruction
# on its layer, its box grown by margin um on every side; returns the
# obstructions made
proc block_markers {report margin} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set made {}
  foreach line [split [read_file $report] "\n"] {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 name]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      stage_fail "$report names layer $name, which the technology does not hold"
    }
    lappend made [odb::dbObstruction_create $block $layer \
      [ord::microns_to_dbu [expr {$x1 - $margin}]] [ord::microns_to_dbu [expr {$y1 - $margin}]] \
      [ord::microns_to_dbu [expr {$x2 + $margin}]] [ord::microns_to_dbu [expr {$y2 + $margin}]]]
  }
  return $made
}

# Keep the via landings off the SRAMs' edges
#
# Run 039's first round held M2 spacing markers 15 nm east of the mask
# RAM (x 289.312 um) to the end of every retry: the box of each is the M2
# landing of a VIA23 on the M3 track 29 nm outside the RAM's edge. A wire
# on that track keeps the M3 spacing (18 nm) to the RAM's M3 obstruction,
# but a via's M2 landing reaches 14 nm to each side of it and comes within
# 15 nm of the RAM's M2 obstruction, and the router chose that via again
# each time. So the strip of one track pitch (36 nm) along each SRAM edge
# becomes a routing obstruction: on M3 beside the east and west edges, on
# M2 beside the north and south edges, for the same via with its landings
# turned (a strip can also close one legal track where an edge falls
# between tracks). The strips go before the nets are routed in detail and
# come out afterwards, with the markers' boxes. Returns the obstructions
# made.
proc block_sram_edges {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set strip [ord::microns_to_dbu 0.036]
  set made {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] ni $::env(TOP_SRAMS)} continue
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set vertical [$tech findLayer M3]
    set horizontal [$tech findLayer M2]
    lappend made [odb::dbObstruction_create $block $vertical [expr {$x1 - $strip}] $y1 $x1 $y2]
    lappend made [odb::dbObstruction_create $block $vertical $x2 $y1 [expr {$x2 + $strip}] $y2]
    lappend made [odb::dbObstruction_create $block $horizontal $x1 [expr {$y1 - $strip}] $x2 $y1]
    lappend made [odb::dbObstruction_create $block $horizontal $x1 $y2 $x2 [expr {$y2 + $strip}]]
  }
  if {![llength $made]} {
    stage_fail "no SRAM of TOP_SRAMS ($::env(TOP_SRAMS)) found to keep the via landings off"
  }
  return $made
}

# Pins of a net, with the footprints and places of their instances
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation]]
  }
  return [lsort $pins]
}

# Read the routed parasitics at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [level_path $input.spef]
}
read_built_constraints
report_corner_slack extracted
set electrical [check_electrical extracted]

# Take the fill out and rebuild the global route
#
# Incremental routing starts from a global route, and the database keeps
# only the detailed wires. Every unchanged net keeps its detailed wire
# (below).
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_iterations 100
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set cells_before [cell_snapshot $block]
set masters_before [master_snapshot $block]
set wired_before [wired_nets $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Delay the register trees while the partition pins are late
#
# With routed wires the repeater chains to the partition pins came out
# slower than the global route's estimate, so every pin was late, by 21 to
# 38 ps on core_clk and 51 to 64 ps on fab_clk at the slow corner. Delay
# cells go in front of each register tree's root, as in the clock tree
# stage, until the latest pin is within the tolerance.
set partitions [lsort [lmap inst [block_macros] {
  expr {[[$inst getMaster] getName] eq "mpa_partition" ? [$inst getName] : [continue]}
}]]
set views [dict create slow $::env(PARTITION_SLOW_LIB) fast $::env(PARTITION_FAST_LIB)]
set delay_buffer $::env(DELAY_BUFFER)_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set tolerance $::env(PARTITION_CLOCK_TOLERANCE)
set delay_cells 0
foreach clock {core_clk fab_clk} {
  set insertion [dict map {corner view} $views {view_insertion $view $clock}]
  set port [$block findBTerm $clock]
  set root_pins [lmap iterm [[$port getNet] getITerms] {
    if {![string match clock_${clock}_*root_delay_* [[$iterm getInst] getName]]} continue
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  if {[llength $root_pins] != 1} {
    stage_fail "expected one root delay cell on $clock, found [llength $root_pins]"
  }
  lassign [box_centre [$port getBBox]] root_x root_y
  set location [list [ord::dbu_to_microns $root_x] [expr {[ord::dbu_to_microns $root_y] + 2.0}]]
  set added 0
  set step [expr {2.0 * $tolerance}]
  for {set round 1} {$round <= 4} {incr round} {
    set sums [partition_clock_sums $clock $insertion $partitions "extracted round $round"]
    set latest [tcl::mathfunc::max {*}[dict values $sums]]
    if {$latest <= $tolerance} break
    set count [expr {max(1, round($latest / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_clock_buffer $delay_buffer $root_pins $location clock_${clock}_${output}_root_delay_$added]
      set root_pins [$buffer getName]/A
      incr added
    }
  }
  puts "clock tree: $added delay cells in front of the $clock register tree"
  incr delay_cells $added

  # Delay each partition pin that is early
  #
  # Run 037's rounds delayed only the register trees, so that after its
  # first round's three root delay cells, partitions 0, 2 and 3 stayed
  # early by 23 to 39 ps (weighted sums) to the end, and flat timing's mean
  # over all registers, 71% of them in the partitions, came 26 ps before
  # the top's own at the slow corner. Each early pin gets delay cells in
  # front of the repeater that drives it, as in the clock tree stage.
  set added [delay_early_partition_pins $clock $insertion $partitions $delay_buffer $tolerance $step \
    "extracted pins" ${output}_pin_delay 0]
  report_partition_clocks $clock $insertion $partitions extracted
  puts "clock tree: $added delay cells in front of the $clock partition pins"
  incr delay_cells $added
}
report_corner_slack rebalanced
if {!$delay_cells} {
  pass_clean_round $input $output $electrical
}

# Split clock nets whose wire slows the edge past the limit
#
# Run 034's first round left 10 leaf-buffer inputs at 323 to 351 ps of
# extracted slew (limit 320 ps) on two upper core_clk nets, behind drivers
# whose own edge was 22 ps, so that sizing could not help.
# clknet_4_2__leaf_core_clk_regs drives 18 leaf buffers from the east side
# of the mask RAM, and its route to the 15 on the west side runs 140 um
# round the RAM (M4 is blocked over it); clknet_4_4__leaf_core_clk_regs
# spreads 10 loads over 227 um. The repair stages skip clock nets. Such a
# net's loads are split at the middle of the wider axis until each group
# spans at most clock_split_span um (width plus height); the group nearest the driver keeps it,
# and every other group gets a copy of the driver at its centre, fed from
# the driver's input net, so that each leaf keeps its depth in the tree.
# A leaf net with a register clock pin over 60 ps at the slow corner is
# split too, into groups of half its span: in run 036 three registers on
# clknet_leaf_52_core_clk_regs (11 loads over 47 um) reached 81.7 ps at the
# typical corner, where sign-off's clock slew limit is 60 ps.
# Only the first round splits (ECO_CLOCK_SPLIT 1), since the new nets have
# no parasitics until the next extraction, as in the partition's rounds.
set clock_split_slew 250.0
set clock_split_register 60.0
set clock_split_span [ord::microns_to_dbu 60.0]
proc pins_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [box_centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
    [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}
proc split_load_groups {iterms span} {
  lassign [pins_span $iterms] width height
  if {[llength $iterms] < 2 || $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set middle [lindex [pins_span $iterms] [expr {2 + $axis}]]
  set low {}
  set high {}
  foreach iterm $iterms {
    if {[lindex [box_centre [$iterm getBBox]] $axis] <= $middle} {
      lappend low $iterm
    } else {
      lappend high $iterm
    }
  }
  return [concat [split_load_groups $low $span] [split_load_groups $high $span]]
}
set split_copies 0
foreach net [expr {$::env(ECO_CLOCK_SPLIT) ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver "NULL"
  set loads {}
  set worst 0.0
  set worst_register 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lappend loads $iterm
    set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {[get_property $pin is_register_clock]} {
      set worst_register [expr {max($worst_register, $slew)}]
    }
  }
  if {$driver eq "NULL" || [llength $loads] < 2} continue
  set span $clock_split_span
  if {$worst_register > $clock_split_register} {
    lassign [pins_span $loads] width height
    set span [expr {min($span, ($width + $height) / 2)}]
  } elseif {$worst <= $clock_split_slew} {
    continue
  }
  set source [$driver getInst]
  set master [$source getMaster]
  if {![string match BUF* [$master getName]]} {
    stage_fail "clock net [$net getName] has [format %.1f $worst] ps of slew behind [$source getName], which is no buffer"
  }
  set parent [[$source findITerm A] getNet]
  set groups [split_load_groups $loads $span]
  lassign [box_centre [$driver getBBox]] driver_x driver_y
  set keep 0
  set nearest ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [pins_span [lindex $groups $index]] width height x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set keep $index
    }
  }
  puts [format "clock split: %s, %d loads, worst slew %.1f ps, %d groups" [$net getName] [llength $loads] $worst [llength $groups]]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $keep} continue
    set group [lindex $groups $index]
    lassign [pins_span $group] width height x y
    set name clock_split_${output}_$split_copies
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts [format "clock split: %s at (%.1f, %.1f) um drives %d loads from %s" $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $group] [$parent getName]]
    incr split_copies
  }
}
puts "clock split: $split_copies driver copies"

# Bring early port registers into the port skew window (top_clock.tcl)
#
# Only on a tree whose every net has extracted parasitics: not in the
# round that splits clock nets. In run 039's first round the step followed
# the split, measured the 54 port registers behind a new copy, whose net
# had no parasitics yet, at 57.7 ps before the mean and gave them two
# delay cells, and the next extraction found them 47.1 to 50.8 ps after
# it (sign-off's window is 5% of the period, 47.2 ps). Run before the
# split instead, it put a delay cell in front of a branch buffer whose
# net the split then copied, so that the BUFx2 drove the buffer and its
# three copies with 262 ps of slew and 98 ps of delay.
if {$::env(ECO_CLOCK_SPLIT)} {
  puts "port skew: left to the next round, since this round splits clock nets"
} else {
  delay_early_port_branches $delay_buffer $output 4 0
}
report_corner_slack port_skew

# Repair slew and setup with the extracted parasitics
#
# Repair sees no parasitics on the nets that it creates or extends, so
# setup is repaired by sizing only. Buffering is left to the slew repair,
# whose long nets need it.
repair_design -slew_margin 5 -cap_margin 5
repair_setup_swaps_first 10 $::env(SETUP_SLACK_MARGIN)
repair_hold_with_scan
set moved [move_access_cells $block [access_pins $output] $::env(ECO_ACCESS_SITES)]
detailed_placement
check_access_cells_moved $block $moved
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement} result]} {
  puts "route_eco: legalizing again with every cell free, after: $result"
  detailed_placement
}
if {[catch {check_placement -verbose} result]} {
  stage_fail "check_placement after repair: $result"
}

# Remove the wires of every changed net and of the nets beside it
#
# Runs 039 and 042 removed every wire and routed the whole top again in
# each round. Run 042's first round then put partition 0's first core_clk
# repeater net (60 um from the column at x 380 um to the row under the
# partitions) on a 215 um detour over M7: the pin came 55 ps later than on
# the detailed route stage's wire, so the second round found partition 0
# late by 72 ps (weighted sum) where the first round had left it 25 ps
# early, and its hold repair added 2,133 buffers. As in the partition's
# rounds (route_eco.tcl), a net is now routed again only where its pins
# or cells changed or moved, or where its wires on M1 and M2 come within
# ECO_NEIGHBOUR_UM of such a pin or of a new, moved or resized cell
# (eco_reroute.tcl); every other net, the clock tree's included, keeps its
# extracted wire. A new net has no wire yet.
set ::eco_top_level 2
set touched [touched_cells $block $cells_before]
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed_nets $net
  }
}

# A round that only swapped threshold voltages keeps every wire
if {![llength $changed_nets] && ![llength $touched]} {
  puts "route_eco: no net or cell changed, every wire kept"
  write_swapped_copy $block $masters_before $input $output
  stage_end
  exit 0
}
set unwired 0
foreach name $wired_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL" || $net in $changed_nets} continue
  lappend changed_nets $net
  incr unwired
}
puts "route_eco: $unwired nets lost their wires in repair and are routed again"
set neighbours [eco_neighbour_nets $block $changed_nets $touched $::env(ECO_NEIGHBOUR_UM)]
foreach net [concat $changed_nets [lmap name $neighbours {$block findNet $name}]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco: [llength $changed_nets] nets changed, [llength $neighbours] nets beside them and\
  [llength $touched] new, moved or resized cells routed again"

# Leave congestion to the detailed router, which fails the round on any
# violation that it leaves
global_route -end_incremental -allow_congestion -congestion_report_file [level_path reports/$output.congestion.rpt]

# Route the changed nets in detail
#
# Run 039's first round held one M2 spacing marker between
# beat_data[94] and the mask RAM from about its 20th iteration to its
# 64th. As in the detailed route stage (top_route.tcl), a pass stops at
# its 40th iteration, and the nets of the markers left are routed again,
# three times at most, with every other wire kept. Rerouted alone, the
# same net came back 15 nm from the RAM's M2 obstruction at two other
# places, so each marker's box, grown by 0.1 um, also becomes a routing
# obstruction on its layer before the nets are routed again. A stop on a
# pin without an access point lists the pin, and the next attempt moves
# its cell (move_access_cells in eco_round.tcl).
set strips [block_sram_edges]
puts "route_eco: [llength $strips] strips along the SRAM edges blocked"
route_or_list_pin $output -droute_end_iter 40 -verbose 1 -output_drc [level_path reports/$output.drc.rpt]
set violations [detailed_route_num_drvs]
puts "route_eco: $violations violations after detailed routing"
set report [level_path reports/$output.drc.rpt]
for {set retry 1} {$violations > 0 && $retry <= 3} {incr retry} {
  set removed 0
  set names [marker_nets $report]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stage_fail "$report names net $name, which the database does not hold"
    }
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  set blocked [block_markers $report 0.1]
  lappend strips {*}$blocked
  puts "route_eco: retry $retry, wires of $removed nets removed: [join $names {, }], [llength $blocked] markers blocked"
  if {!$removed} break
  set report [level_path reports/${output}_retry_$retry.drc.rpt]
  route_or_list_pin $output -droute_end_iter 40 -verbose 1 -output_drc $report
  set violations [detailed_route_num_drvs]
  puts "route_eco: $violations violations after retry $retry"
}
if {$violations > 0} {
  stage_fail "$violations routing violations left after detailed routing"
}
foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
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
