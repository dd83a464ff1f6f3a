# Top clock tree

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
source [file join [file dirname [info script]] ../../scripts/clock_report.tcl]
stage_start cts
read_top_stage 4_place.odb
read_constraints $::env(SDC_FILE)
set_wires
set block [ord::get_db_block]
set flavour $::env(PRIMARY_VT_TAG)
set tree_buffer $::env(CTS_BUFFER)_ASAP7_75t_$flavour
set delay_buffer $::env(DELAY_BUFFER)_ASAP7_75t_$flavour
set clocks {core_clk fab_clk}

# Take the SRAMs and partitions off the tree
#
# The tree builder would put both on a macro tree of their own. The SRAMs
# are hung on the register tree once it is built, and each partition pin
# gets a chain of its own with a latency target.
set partitions {}
set srams {}
foreach macro [block_macros] {
  if {[[$macro getMaster] getName] eq "mpa_partition"} {
    lappend partitions [$macro getName]
    foreach clock $clocks {
      [$macro findITerm $clock] disconnect
    }
  } else {
    lappend srams $macro
    [$macro findITerm clk] disconnect
  }
}
set partitions [lsort $partitions]
puts "clock tree: [llength $srams] SRAM and [expr {2 * [llength $partitions]}] partition clock pins taken off the tree"

# Split the large clock gates, and legalize their copies
#
# The scan enable is freed while the split nets are repaired, as at
# placement, since repair leaves alone a net that case analysis holds.
split_clock_gates $::env(CTS_GATE_GROUP) $::env(CTS_GATE_PLACE) BUFx4f_ASAP7_75t_$flavour
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Build the register trees
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# Hang the SRAMs on the register tree
set leaves [ungated_leaf_nets core_clk]
foreach sram $srams {
  hang_on_leaf [$sram findITerm clk] $leaves
}

# Give far sinks a tree buffer of their own
#
# A register placed beside a distant fan-out, or an SRAM hung on a leaf,
# can lie far from the buffer that clocks it, and its edge then slows past
# the clock slew limit. Such a sink gets a tree buffer beside its clock pin,
# driven from the net in front of its leaf buffer, so that it keeps its
# siblings' depth. A buffer halfway along the leaf's wire added a stage and
# made such sinks the latest of the tree (the partition's run 025). A sink
# behind a clock gate, or on a leaf fed straight from the port, keeps the
# halfway buffer.
set reach [ord::microns_to_dbu $::env(CTS_SINK_REACH)]
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  lassign [box_centre [$driver getBBox]] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [box_centre [$iterm getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far_sinks [list $iterm $driver]
    }
  }
}
set tree_master [[ord::get_db] findMaster $tree_buffer]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set index 0
set stand_ins 0
set stand_in_buffers {}
foreach far $far_sinks {
  lassign $far iterm driver
  set inst [$iterm getInst]
  lassign [box_centre [$iterm getBBox]] x y
  set parent "NULL"
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getBTerms]]} {
      set parent "NULL"
    }
  }
  set name clock_reach_$index
  if {$parent ne "NULL"} {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $halo : [$box xMax] + $halo}]
    }
    set buffer [odb::dbInst_create $block $tree_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock tree: [$inst getName] gets $name beside it, from [$parent getName]"
    incr stand_ins
    lappend stand_in_buffers [list $name [$parent getName] $x $y]
  } else {
    lassign [box_centre [$driver getBBox]] driver_x driver_y
    set location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]]
    insert_clock_buffer $tree_buffer "[$inst getName]/[[$iterm getMTerm] getName]" $location $name
    puts "clock tree: [$inst getName] gets $name halfway to its driver"
  }
  incr index
}
global_connect
puts "clock tree: $index far sinks, $stand_ins of them on a buffer in their leaf buffer's place"

# Split the long wires to the stand-in buffers
#
# The net in front of a leaf buffer belongs to the tree's upper levels and
# its driver can stand far from a far sink. In run 028 the stand-ins of
# spare flops in the end strips and the north channel hung 100 to 180 um
# from their parents' drivers, and 16 of their inputs reached 398 to 448 ps
# at global route against the 320 ps limit. A stand-in further than
# 90 um from its parent's driver gets a second buffer halfway, one stage
# more than its siblings; the stand-ins 85 to 99 um out met the limit.
set chain_reach [ord::microns_to_dbu 90]
set chains 0
foreach stand_in $stand_in_buffers {
  lassign $stand_in name parent_name x y
  set parent [$block findNet $parent_name]
  set driver "NULL"
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  lassign [box_centre [$driver getBBox]] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $chain_reach} continue
  set location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]]
  insert_clock_buffer $tree_buffer $name/A $location ${name}_chain
  incr chains
}
puts "clock tree: $chains stand-in buffers reached through a buffer halfway"

# Note each register tree's root pins
#
# They are the loads on the clock port's net once the partitions and SRAMs
# are off it.
set root_pins {}
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  dict set root_pins $clock [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

# Read each partition's insertion delay from its views
set views [dict create slow $::env(PARTITION_SLOW_LIB) fast $::env(PARTITION_FAST_LIB)]
foreach clock $clocks {
  foreach corner $::env(CORNERS) {
    dict set insertion $clock $corner [view_insertion [dict get $views $corner] $clock]
  }
  puts "clock tree: partition insertion of $clock [join [lmap {corner time} [dict get $insertion $clock] {format {%s %.1f ps} $corner $time}] {, }]"
}

# Drive the partition pins and bring them to their targets
#
# Every chain is built before the first estimate of the parasitics, which
# the netlist edits of odb would leave out of date.
foreach clock $clocks {
  foreach partition $partitions {
    drive_partition_pin $partition $clock $tree_buffer $::env(PARTITION_CLOCK_SPACING)
  }
}
set_propagated_clock [all_clocks]
foreach clock $clocks {
  delay_early_gates $clock $delay_buffer $::env(GATE_CLOCK_TOLERANCE) 8
}
delay_early_port_branches $delay_buffer cts 8 1
foreach clock $clocks {
  balance_partition_clock $clock [dict get $insertion $clock] $partitions [dict get $root_pins $clock] \
    $delay_buffer $::env(PARTITION_CLOCK_TOLERANCE)
}

# Legalize the tree buffers
detailed_placement
if {[catch {check_placement -verbose} result]} {
  stage_fail "check_placement after the tree: $result"
}

# Time the built tree
#
# The constraints are read again with the clocks propagated, so that the
# port budgets count from the registers' mean clock arrival.
read_built_constraints
estimate_parasitics -placement
report_clock_tree built
foreach clock $clocks {
  report_partition_clocks $clock [dict get $insertion $clock] $partitions built
}
report_corner_slack tree

# Repair setup at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
report_corner_slack setup_repair

# Repair hold at both corners, shift paths included
repair_hold_with_scan

# Legalize the repair
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} result]} {
  stage_fail "check_placement after repair: $result"
}
global_connect
check_supplies 0

# Report the stage
estimate_parasitics -placement
report_clock_tree repaired
foreach clock $clocks {
  report_partition_clocks $clock [dict get $insertion $clock] $partitions repaired
}
report_corner_slack cts
report_stage_timing cts
check_electrical cts
set cells [standard_cells]
puts [format "cells: %d, %.1f um2" [llength $cells] [instance_area $cells]]

write_stage 6_cts.odb
stage_end
