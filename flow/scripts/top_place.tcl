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

# Split the tie cells
#
# Synthesis ties all constant pins of the top to a few cells, and one of
# them drove 77 pins across the die (621 ps of slew). Each tied input gets
# its own tie cell, which the placer puts beside it.
foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($setting) tie_cell tie_port
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $tie_library/$tie_cell/$tie_port
}

# Fence a group of instances into a box in um
#
# The box slides along x, away from its wanted centre, until it clears
# every macro and its halo.
proc fence_instances {name insts centre_x y1 width height} {
  set block [ord::get_db_block]
  set halo $::env(MACRO_HALO)
  set core [$block getCoreArea]
  for {set shift 0} {$shift < 200} {incr shift} {
    foreach x [list [expr {$centre_x + $shift}] [expr {$centre_x - $shift}]] {
      set x1 [expr {max([ord::dbu_to_microns [$core xMin]], $x - $width / 2.0)}]
      set x2 [expr {$x1 + $width}]
      set clear 1
      foreach macro [block_macros] {
        set box [$macro getBBox]
        if {$x1 < [ord::dbu_to_microns [$box xMax]] + $halo && $x2 > [ord::dbu_to_microns [$box xMin]] - $halo &&
            $y1 < [ord::dbu_to_microns [$box yMax]] + $halo && $y1 + $height > [ord::dbu_to_microns [$box yMin]] - $halo} {
          set clear 0
        }
      }
      if {$clear} {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
          [ord::microns_to_dbu $x2] [ord::microns_to_dbu [expr {$y1 + $height}]]
        set group [odb::dbGroup_create $region $name]
        foreach inst $insts {
          $group addInst $inst
        }
        puts [format "fence: %s, %d instances in %.1f to %.1f by %.1f to %.1f um" $name [llength $insts] \
          $x1 $x2 $y1 [expr {$y1 + $height}]]
        return
      }
    }
  }
  stage_fail "no room for the fence $name"
}

# Centre in x of a partition's fill pins in um
proc fill_pins_centre {partition} {
  set xs {}
  foreach iterm [$partition getITerms] {
    if {[string match fill_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}

# Fence each fill register under its partition's fill pins
#
# A fill buffer's fill registers drive 256 data pins of its partition every
# other cycle. Left free, the placer put all four buffers near the return
# path in the middle, and the long nets from their registers to the pins
# broke the slew limit. The registers and their clock gate now stand under
# the pins, and the selected words run to them from the buffer's entries
# on nets that repair can buffer. Fencing the whole buffer there instead
# sent the 512-bit beat bus to all four and overflowed global routing
# beside the third partition's fill pins, where an SRAM takes the room.
#
# The core reset bridge's copy for the partition joins the fence. Its
# port-open register drives the link ports on the north edge and, left
# free, stood in the thin north strip, where only a reach buffer of the
# clock tree got to it (port skew 72 ps against 47 ps). The partition's
# configuration copy joins it too, so that cfg_word leaves from under the
# partition as its input budget assumes.
set partitions [lmap index {0 1 2 3} {$block findInst u_partition$index}]
set row_bottom [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMin]]
foreach partition $partitions index {0 1 2 3} {
  set centre [fill_pins_centre $partition]
  set pattern [format {^(u_distributor\.g_partition\\?\[%d\\?\]\.u_fill_buffer\.(fill_|u_fill_gate)|u_core_reset_bridge\.g_copy\\?\[%d\\?\]\.u_copy/|g_config\\?\[%d\\?\]\.u_config_copy/)} \
    $index $index $index]
  set insts [lmap inst [$block getInsts] {expr {[regexp $pattern [$inst getName]] ? $inst : [continue]}}]
  set area [instance_area $insts]
  set height [expr {ceil($area / $::env(FILL_FENCE_DENSITY) / $::env(FILL_FENCE_WIDTH) / 0.27) * 0.27}]
  fence_instances fill_fence_$index $insts $centre [expr {$row_bottom - 1.08 - $height}] $::env(FILL_FENCE_WIDTH) $height
}

# Fence each fill buffer's beat entries and header register by its side of the SRAMs
#
# The read master stands between the mask SRAM and the low descriptor SRAM,
# which take the lower layers over most of the strip's height. Left to the
# placer, each buffer's three beat entries spread across an SRAM's span, so
# that the beat bus and the fill words both crossed it, and global routing
# overflowed in the SRAMs' columns (12,052 after three iterations on a placed
# database). Here the entries of the two west partitions stand west of the
# mask SRAM and those of the two east partitions east of the low descriptor
# SRAM, so that the beat bus crosses each SRAM's column once (2,198). The box
# of the partition nearer the SRAMs stands ENTRY_FENCE_GAP from the SRAM, and
# the other midway between that box and its own partition's fill pins, which
# splits the wire between the beat bus and the fill words. Each box ends
# ENTRY_FENCE_GAP below the fill fences, and the word select stays free.
set width $::env(ENTRY_FENCE_WIDTH)
set gap $::env(ENTRY_FENCE_GAP)
set west_sram [ord::dbu_to_microns [[[$block findInst u_entry_buffer.u_mask_ram.u_ram] getBBox] xMin]]
set east_sram [ord::dbu_to_microns [[[$block findInst u_entry_buffer.u_descriptor_low_ram.u_ram] getBBox] xMax]]
set inner_west [expr {$west_sram - $gap - $width / 2.0}]
set inner_east [expr {$east_sram + $gap + $width / 2.0}]
set centres [list [expr {([fill_pins_centre [lindex $partitions 0]] + $inner_west) / 2.0}] $inner_west $inner_east \
  [expr {([fill_pins_centre [lindex $partitions 3]] + $inner_east) / 2.0}]]
foreach index {0 1 2 3} centre $centres {
  set pattern [format {^u_distributor\.g_partition\\?\[%d\\?\]\.u_fill_buffer\.(g_entry|header_|u_header_gate)} $index]
  set insts [lmap inst [$block getInsts] {expr {[regexp $pattern [$inst getName]] ? $inst : [continue]}}]
  set height [expr {ceil([instance_area $insts] / $::env(ENTRY_FENCE_DENSITY) / $width / 0.27) * 0.27}]
  fence_instances entry_fence_$index $insts $centre [expr {$row_bottom - 1.08 - $gap - $height}] $width $height
}

# Fence the fabric reset bridge beside its tree
#
# The fabric bridge has no other registers in the top, so its registers
# stand together under the east partition's fabric clock pin, which the
# tree reaches anyway, next to the fab_out gates that its last port-open
# copy drives.
set fab_insts [lmap inst [$block getInsts] {
  expr {[string match "u_fab_reset_bridge.*" [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]
set box [[[lindex $partitions end] findITerm fab_clk] getBBox]
fence_instances fab_bridge_fence $fab_insts [ord::dbu_to_microns [$box xMin]] [expr {$row_bottom - 8.1}] 8.0 2.7

# Fence the list walker between the SRAMs that face it
#
# The plan puts the walker between the mask and low descriptor SRAMs, whose
# pins face it. Left free, the placer drew 153 of its 611 cells, the list
# registers that the command decoder loads, west to x 140 to 185 um, and
# run 037's routed walker had its centre at x 287 um, 2.3 um west of the
# mask SRAM's pin edge (check_floorplan, 'SRAM pins face walker'). The
# fence stands midway between the two SRAMs, above the AXI read registers'
# rows, at the fill fences' density.
set mask_box [[$block findInst u_entry_buffer.u_mask_ram.u_ram] getBBox]
set low_box [[$block findInst u_entry_buffer.u_descriptor_low_ram.u_ram] getBBox]
set walker_insts [lmap inst [$block getInsts] {
  expr {[string match u_list_walker.* [$inst getName]] ? $inst : [continue]}
}]
set width $::env(WALKER_FENCE_WIDTH)
set height [expr {$width > 0 ? ceil([instance_area $walker_insts] / $::env(FILL_FENCE_DENSITY) / $width / 0.27) * 0.27 : 0}]
set centre [ord::dbu_to_microns [expr {([$mask_box xMax] + [$low_box xMin]) / 2}]]
if {$width > 0} {
  fence_instances walker_fence $walker_insts $centre $::env(WALKER_FENCE_Y) $width $height
} else {
  puts "fence: walker_fence left out (WALKER_FENCE_WIDTH 0)"
}

# Place globally
#
# Timing-driven, so that the nets of critical paths weigh more. Each fill
# buffer's beat entries take the 512-bit beat bus from the read master at the
# centre, and their 256-bit fill word runs to the fill register under the
# partition's pins. Wire length alone puts the entries by the read master,
# which leaves the long wire on the fill word's path, the one with logic on it.
# The placer's own repair is only for weighing: it keeps no buffer, since the
# chains are joined to the ports below by their nets.
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_stage_timing global_placement
write_stage 4_1_global_place.odb

# Insert the spare groups
#
# They must reach every placeable point within SPARE_REACH and take at least
# SPARE_AREA_SHARE of the cell area.
set logic_area [instance_area [lmap inst [standard_cells] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
  set inst
}]]
set centres [insert_top_spare_groups $partitions $::env(SPARE_GRID) $::env(SPARE_NORTH_PITCH) $::env(SPARE_REACH) \
  core_clk scan_en $flavour]
global_connect

# A spare cell that the grid puts inside a fence joins the fence's group, so
# that legalization keeps it where the grid wants it. Left out of the group,
# legalization moved the spare groups out of the entry fences, and a row point
# by the second fence lay 27.3 um from the nearest group (check_floorplan,
# 'spare reach', at most 25 um).
set joined 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
puts "spares: $joined spare cells inside fences joined them"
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
