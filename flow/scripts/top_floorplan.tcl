# Top floorplan

source [file join [file dirname [info script]] top_setup.tcl]
stage_start floorplan

# Read the netlist
read_top_libraries
read_verilog [level_path 1_synth.v]
link_design $::env(DESIGN_NAME)
set_dont_use $::env(DONT_USE_CELLS)
read_top_constraints
set block [ord::get_db_block]

# Round to a grid, in um
proc snap {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

proc snap_up {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

# Derive the outline from the partition's size
#
# The four partitions stand in a row along the north edge, with channels
# between them, end strips beside them for the port buffers, a thin strip
# above them and the top strip below. Partition origins lie on MACRO_X_GRID
# (8 sites, 9 M5 tracks) and MACRO_Y_GRID (32 rows, 135 M6 tracks), so that
# their pins stay on the top's tracks and their edges on its rows. The core
# keeps a margin of whole sites and rows inside the die, so that its outer
# rails lie inside it.
set partition_master [[ord::get_db] findMaster mpa_partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set x_grid $::env(MACRO_X_GRID)
set margin_x [snap_up $::env(CORE_MARGIN) $x_grid]
set margin_y [snap_up $::env(CORE_MARGIN) 0.27]
set partition_pitch [snap [expr {$partition_width + $::env(PARTITION_CHANNEL)}] $x_grid]
set partition_x0 [snap $::env(DIE_END_STRIP) $x_grid]
set partition_y [snap $::env(DIE_SOUTH_STRIP) $::env(MACRO_Y_GRID)]
set die_width [snap_up [expr {2 * $partition_x0 + 3 * $partition_pitch + $partition_width}] 0.054]
set die_height [snap_up [expr {$partition_y + $partition_height + $::env(DIE_NORTH_STRIP)}] 0.27]
puts [format "outline: partition %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  $partition_width $partition_height $partition_pitch [expr {$partition_pitch - $partition_width}]]
puts [format "outline: die %.3f x %.3f um (%.2f:1), south strip %.3f um, north strip %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $partition_y \
  [expr {$die_height - $partition_y - $partition_height}]]

# Create the rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the partitions west to east
set partitions {}
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$partition_x0 + $index * $partition_pitch}]
  place_macro -macro_name u_partition$index -location [list $x $partition_y] -orientation R0 -exact
  lappend partitions [$block findInst u_partition$index]
}

# Find an instance by the end of its name
proc find_instance {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match "*$pattern" [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    stage_fail "expected one instance named *$pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place the entry-buffer SRAMs at the centre of the south edge
#
# The mask and low descriptor SRAMs face each other across the return path,
# walker and AXI port, which lie between them. The high descriptor SRAM stands
# west of the mask SRAM and faces its back across a channel of its own. All
# pins are on the SRAM's west edge, and MY turns them east.
set mask_ram [find_instance u_mask_ram?u_ram]
set low_ram [find_instance u_descriptor_low_ram?u_ram]
set high_ram [find_instance u_descriptor_high_ram?u_ram]
set sram_width [ord::dbu_to_microns [[$mask_ram getMaster] getWidth]]
set centre [expr {$die_width / 2.0}]
set mask_x [snap [expr {$centre - $::env(SRAM_GAP) / 2.0 - $sram_width}] $x_grid]
set low_x [snap [expr {$centre + $::env(SRAM_GAP) / 2.0}] $x_grid]
set high_x [snap [expr {$mask_x - $::env(SRAM_CHANNEL) - $sram_width}] $x_grid]

# Put the SRAMs' pins on the M4 tracks
#
# The pins are 24 nm M4 stubs on a 48 nm pitch, the first centred 60 nm
# above the macro's origin. On the core's bottom row they sit a quarter
# pitch off the M4 tracks, which start at 12 nm, and the detailed router
# found no path to the mask SRAM's pins. The SRAMs stand on the lowest row
# whose height is a whole number of M4 pitches, which puts the pins on
# tracks.
set sram_y $margin_y
while {abs(round($sram_y / 0.048) * 0.048 - $sram_y) > 1e-6} {
  set sram_y [expr {$sram_y + 0.27}]
}
place_macro -macro_name [$mask_ram getName] -location [list $mask_x $sram_y] -orientation MY -exact
place_macro -macro_name [$low_ram getName] -location [list $low_x $sram_y] -orientation R0 -exact
place_macro -macro_name [$high_ram getName] -location [list $high_x $sram_y] -orientation MY -exact
foreach macro [block_macros] {
  $macro setPlacementStatus FIRM
}
check_macros $::env(MACRO_HALO)

# Pin geometry
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
}

# Place a port on a die edge
proc place_port {name edge layer position} {
  global die_width die_height
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  switch $edge {
    north {set location [list $position $die_height]; set size [list $width 0.192]}
    south {set location [list $position 0]; set size [list $width 0.192]}
    west {set location [list 0 $position]; set size [list 0.192 $width]}
    east {set location [list $die_width $position]; set size [list 0.192 $width]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Put each link port straight above its partition's pin
set aligned 0
foreach partition $partitions {
  set index [string index [$partition getName] end]
  foreach bterm [$block getBTerms] {
    if {![regexp "^(ras|vtx)${index}_(.*)\$" [$bterm getName] -> link field]} continue
    lassign [pin_centre [$partition findITerm ${link}_$field]] x y
    place_port [$bterm getName] north M5 $x
    incr aligned
  }
}

# Put the pass-through ports level with the end partitions' pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {fab_in*} $name]} {
    set iterm [[lindex $partitions 0] findITerm $name]
    lassign [pin_centre $iterm] x y
    place_port $name west [pin_layer $iterm] $y
    incr aligned
  } elseif {[string match {fab_out*} $name]} {
    set iterm [[lindex $partitions end] findITerm $name]
    lassign [pin_centre $iterm] x y
    place_port $name east [pin_layer $iterm] $y
    incr aligned
  }
}
puts "pins: $aligned ports in line with partition pins"

# Give the other ports their edges
#
# Commands enter at the west end of the top strip, where the decoder sits.
# The AXI port lies between the two SRAMs that face each other. The clocks
# and resets enter east of the SRAM group, where the trees and the reset
# bridges start, and the top's own scan chains west of it. Each partition's
# scan ports sit under the outer end of that partition, clear of the group.
set axi_low [expr {$mask_x + $sram_width + 1.0}]
set axi_high [expr {$low_x - 1.0}]
set group_low $high_x
set group_high [expr {$low_x + $sram_width}]
set_io_pin_constraint -region left:[expr {$partition_y * 0.2}]-[expr {$partition_y * 0.9}] \
  -pin_names [get_ports {cmd_*}]
set_io_pin_constraint -region bottom:$axi_low-$axi_high -pin_names [get_ports {axi_*}] -group -order
set_io_pin_constraint -region bottom:[expr {$group_high + 2}]-[expr {$group_high + 12}] \
  -pin_names [get_ports {core_clk core_rst_n fab_clk fab_rst_n scan_en}]
set top_chains {}
for {set chain 0} {$chain < $::env(TOP_SCAN_CHAINS)} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:[expr {$group_low - 14}]-[expr {$group_low - 2}] -pin_names [get_ports $top_chains]
foreach partition $partitions {
  set index [string index [$partition getName] end]
  set chains {}
  foreach iterm [$partition getITerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> direction bit]} {
      lappend chains "scan_$direction\[[expr {$::env(TOP_SCAN_CHAINS) + 12 * $index + $bit}]\]"
    }
  }
  set box [$partition getBBox]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  if {$index < 2} {
    set region bottom:[expr {$west + 4}]-[expr {$west + 20}]
  } else {
    set region bottom:[expr {$east - 20}]-[expr {$east - 4}]
  }
  set_io_pin_constraint -region $region -pin_names [get_ports $chains]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Cut the rows around the macros and insert taps
#
# The halo is given here, since tapcell cuts the rows again with a default
# of 2 um, which would leave no row above the partitions.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Report the top's utilization
set core [$block getCoreArea]
set macro_area [instance_area [block_macros]]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $macro_area}]
set cell_area [instance_area [standard_cells]]
puts [format "utilization: %.1f%% of %.1f um2 outside the macros (%d cells, %.1f um2)" \
  [expr {100.0 * $cell_area / $free_area}] $free_area [llength [standard_cells]] $cell_area]

write_stage 2_floorplan.odb
stage_end
