# Partition clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] ../../scripts/clock_report.tcl]
stage_start cts
read_corner_stage 5_scan.odb
read_constraints $::env(SDC_FILE)
set_wires
set block [ord::get_db_block]
set flavour $::env(PRIMARY_VT_TAG)
set tree_buffer $::env(CTS_BUFFER)_ASAP7_75t_$flavour

# Take the SRAMs off the tree
#
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers that they exchange data with. They are hung on
# the register tree once it is built.
set sram_clocks {}
foreach sram [block_macros] {
  set pin [$sram findITerm clk]
  dict set sram_clocks $sram [[$pin getNet] getName]
  $pin disconnect
}
puts "clock tree: [dict size $sram_clocks] SRAM clock pins taken off the tree"

# Build the trees
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# Hang each SRAM on the nearest leaf of the ungated register tree
#
# A leaf is a tree buffer's net that clocks registers and reaches its root
# through tree buffers only, with no clock gate on the way.
proc ungated_leaf_nets {root} {
  set leaves {}
  set nets [list [[ord::get_db_block] findNet $root]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers && ![llength [$net getBTerms]]} {
      lappend leaves $net
    }
  }
  return $leaves
}
set leaves [ungated_leaf_nets core_clk]
dict for {sram clock} $sram_clocks {
  set pin_box [[$sram findITerm clk] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best "NULL"
  set best_distance 1e12
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    stage_fail "no ungated leaf of $clock for [$sram getName]"
  }
  [$sram findITerm clk] connect $best
  puts [format "clock tree: %s on leaf %s, its buffer %.1f um away" [$sram getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Give far sinks a tree buffer of their own
#
# A register placed beside a distant fan-out, or an SRAM hung on a leaf,
# can lie far from the buffer that clocks it, and its edge then slows past
# the clock slew limit. Such a sink gets a tree buffer beside its clock pin,
# driven from the net in front of its leaf buffer, so that it stands in the
# leaf buffer's place and the sink stays at its siblings' depth. A buffer
# halfway along the leaf's wire (run 023) added a stage: the SRAMs and the
# far registers then made the whole late tail, 358 to 388 ps against 356 ps
# for every other register at the slow corner on this run's tree. A sink
# behind a clock gate, or on a leaf fed straight from the port, keeps the
# halfway buffer, since no net in front of its leaf can stand in.
proc dbu_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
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
  set driver_box [$driver getBBox]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [dbu_centre [$iterm getBBox]] x y
    lassign [dbu_centre $driver_box] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far_sinks [list $iterm $driver]
    }
  }
}
set tree_master [[ord::get_db] findMaster $tree_buffer]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set index 0
set stand_ins 0
foreach far $far_sinks {
  lassign $far iterm driver
  set inst [$iterm getInst]
  lassign [dbu_centre [$iterm getBBox]] x y
  set parent "NULL"
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getBTerms]]} {
      set parent "NULL"
    }
  }
  if {$parent ne "NULL"} {
    # Beside the pin, outside a macro's halo
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $halo : [$box xMax] + $halo}]
    }
    set buffer [odb::dbInst_create $block $tree_master clock_reach_$index]
    set net [odb::dbNet_create $block clock_reach_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts "clock tree: [$net getName] from [$parent getName] beside [$inst getName]"
    incr stand_ins
  } else {
    lassign [dbu_centre [$driver getBBox]] driver_x driver_y
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set location [list [ord::dbu_to_microns [expr {round(($x + $driver_x) / 2)}]] \
      [ord::dbu_to_microns [expr {round(($y + $driver_y) / 2)}]]]
    insert_buffer -buffer_cell $tree_buffer -load_pins $pin -location $location \
      -buffer_name clock_reach_$index -net_name clock_reach_net_$index
    set net [$iterm getNet]
    $net setSigType CLOCK
    puts "clock tree: [$net getName] halfway to [$inst getName]"
  }
  incr index
}
global_connect
puts "clock tree: $index far sinks, $stand_ins of them on a buffer in their leaf buffer's place"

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

# Balance the gated branches
#
# The tree builder gives each clock gate a tree of its own and balances
# them against the ungated branches only coarsely: of the 8-register gates,
# some drive their registers directly and some through three levels, so
# their registers came about 30 ps before or 25 ps after the mean. A gate
# whose registers are early by a step or more gets a tree buffer per step in
# front of its clock pin, which delays its whole branch alike.
proc gate_arrivals {clock corner} {
  set all {}
  set gates [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrivals [pin_arrivals $pin]
    if {![dict exists $arrivals $clock $corner]} continue
    set time [dict get $arrivals $clock $corner]
    lappend all $time
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      if {[string match ICG* [[$driver getMaster] getName]]} {
        dict lappend gates [$driver getName] $time
        break
      }
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $gates]
}
set balance_step $::env(CTS_BALANCE_STEP)
lassign [gate_arrivals core_clk slow] mean gates
set balanced 0
dict for {gate times} $gates {
  set early [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
  set inst [$block findInst $gate]
  set box [$inst getBBox]
  for {set step 0} {$step < int(floor($early / $balance_step))} {incr step} {
    insert_buffer -buffer_cell $tree_buffer -load_pins [get_pins "$gate/CLK"] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clock_balance_$balanced -net_name clock_balance_net_$balanced
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    incr balanced
  }
}
puts [format "clock tree: %d balance buffers in front of %d clock gates, registers' mean %.1f ps at the slow corner" \
  $balanced [dict size $gates] $mean]
detailed_placement
if {[catch {check_placement -verbose} result]} {
  stage_fail "check_placement after balancing: $result"
}
estimate_parasitics -placement
report_clock_tree balanced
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
report_corner_slack cts
report_stage_timing cts
check_electrical cts
set cells [standard_cells]
puts [format "cells: %d, %.1f um2" [llength $cells] [instance_area $cells]]

write_stage 6_cts.odb
stage_end
