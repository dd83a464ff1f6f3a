# Partition floorplan

source [file join [file dirname [info script]] common.tcl]
stage_start floorplan

# Read the netlist
read_libraries
read_verilog [level_path 1_synth.v]
link_design $::env(DESIGN_NAME)
set_dont_use $::env(DONT_USE_CELLS)
read_constraints $::env(SDC_FILE)
check_constrained

# Find the SRAMs
set sram_master $::env(SRAM_MASTER)
set srams {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 3} {
  stage_fail "expected 3 $sram_master instances, found [llength $srams]"
}
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]

# Measure the synthesized cells
#
# The outline must hold the cells as placed: the scan flops that replace the
# plain ones, the spare groups, the taps and an allowance for repair.
set cell_area [instance_area [standard_cells]]
set scan_growth 0
foreach inst [standard_cells] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [$scan getWidth]] * [ord::dbu_to_microns [$scan getHeight]] - [instance_area [list $inst]]}]
  }
}
set logic_area [expr {$cell_area + $scan_growth}]
set spare_area [expr {$logic_area * $::env(SPARE_AREA_SHARE) / 100.0}]
set growth_area [expr {$logic_area * $::env(GROWTH_ALLOWANCE) / 100.0}]
puts [format "cells: %d, %.1f um2 as synthesized, %.1f um2 with scan flops" [llength [standard_cells]] $cell_area $logic_area]
puts [format "spares %.1f um2, repair allowance %.1f um2" $spare_area $growth_area]

# Derive the outline
#
# The die is DIE_ASPECT times as wide as it is high. Its height is the
# partition's plus the south and north strips, and its width holds the
# partitions in a row with channels between them and end strips beside them.
# The height is searched for at which standard cells, taps included, fill the
# core less the SRAMs and their halos to TARGET_UTILIZATION.
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)
set row_height 0.27
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set keepout_width [expr {3 * $sram_width + 4 * $halo}]
set keepout_height [expr {$sram_height + $halo}]

proc partition_width {height} {
  set die_width [expr {$::env(DIE_ASPECT) * ($height + $::env(DIE_SOUTH_STRIP) + $::env(DIE_NORTH_STRIP))}]
  set width [expr {($die_width - 2 * $::env(DIE_END_STRIP) - ($::env(PARTITIONS_IN_ROW) - 1) * $::env(PARTITION_CHANNEL)) / $::env(PARTITIONS_IN_ROW)}]
  return [expr {floor($width / 0.432) * 0.432}]
}

proc free_area {height} {
  upvar #0 margin margin keepout_width keepout_width keepout_height keepout_height
  set width [partition_width $height]
  return [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $keepout_width * $keepout_height}]
}

proc tap_estimate {height} {
  upvar #0 margin margin tap_area tap_area row_height row_height
  set rows [expr {($height - 2 * $margin) / $row_height}]
  set taps [expr {$rows * (2 + ([partition_width $height] - 2 * $margin) / $::env(TAP_DISTANCE))}]
  return [expr {$taps * $tap_area}]
}

set low [expr {$sram_height + 2 * $margin + $halo}]
set high 400.0
while {$high - $low > 0.01} {
  set height [expr {($low + $high) / 2}]
  set needed [expr {($logic_area + $spare_area + $growth_area + [tap_estimate $height]) * 100.0 / $::env(TARGET_UTILIZATION)}]
  if {[free_area $height] < $needed} {
    set low $height
  } else {
    set high $height
  }
}
set die_height [expr {ceil(($high - 2 * $margin) / $row_height) * $row_height + 2 * $margin}]
set die_width [partition_width $die_height]
puts [format "outline: this netlist derives a die of %.3f x %.3f um" $die_width $die_height]
if {[info exists ::env(DIE_WIDTH)] && [info exists ::env(DIE_HEIGHT)]} {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
  puts "outline: fixed by DIE_WIDTH and DIE_HEIGHT"
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "outline: die row %.1f x %.1f um" \
  [expr {$::env(PARTITIONS_IN_ROW) * $die_width + ($::env(PARTITIONS_IN_ROW) - 1) * $::env(PARTITION_CHANNEL) + 2 * $::env(DIE_END_STRIP)}] \
  [expr {$die_height + $::env(DIE_SOUTH_STRIP) + $::env(DIE_NORTH_STRIP)}]]

# Create the rows and tracks
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Tell the SRAMs apart by the data flow
#
# The vertex-list buffer is the SRAM whose read data reaches the vtx_ ports
# through the fewest cells, and the index buffers are the two that feed the
# ras_ ports. Clock pins are not followed, so that a clock gate's fan-out
# does not count as data.
proc hops_to_ports {sram prefix} {
  set visited [dict create]
  set frontier {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 1} {$depth <= 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match "${prefix}*" [$bterm getName]]} {
          return $depth
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[dict exists $visited [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set visited [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 1000
}

set ranked {}
foreach sram $srams {
  set to_vertex [hops_to_ports $sram vtx_]
  set to_raster [hops_to_ports $sram ras_]
  puts "[$sram getName]: $to_vertex cells to vtx_, $to_raster cells to ras_"
  lappend ranked [list [expr {$to_vertex - $to_raster}] [$sram getName] $sram]
}
set ranked [lsort -integer -index 0 $ranked]
set vertex_buffer [lindex $ranked 0 2]
set index_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [list [lindex $ranked 1 2] [lindex $ranked 2 2]]]
if {[lindex $ranked 0 0] >= [lindex $ranked 1 0]} {
  stage_fail "the data flow does not single out the vertex-list buffer"
}
puts "vertex-list buffer: [$vertex_buffer getName]"
puts "index buffers: [join [lmap sram $index_buffers {$sram getName}] {, }]"

# Place the SRAMs
#
# The three SRAMs stand in a row on the south edge, where the fill link
# enters. An SRAM's pins all lie on its west edge, and MY turns them east.
# The index buffers face each other across channel 1, where the fill,
# reference decode and compactor read logic sit. The vertex-list buffer
# faces channel 2, which holds the launcher's read side and, on its west
# side, the pass-through register column. Channel 1 serves two SRAMs and
# gets 55% of the free width.
set site_width 0.054
set free_width [expr {$core_width - 3 * $sram_width}]
set channel1 [expr {round(0.55 * $free_width / $site_width) * $site_width}]
set sram_y $margin
set index0_x $margin
set index1_x [expr {$margin + ceil(($sram_width + $channel1) / $site_width) * $site_width}]
set vertex_x [expr {$margin + $core_width - $sram_width}]
set vertex_x [expr {$margin + floor(($vertex_x - $margin) / $site_width) * $site_width}]
place_macro -macro_name [[lindex $index_buffers 0] getName] -location [list $index0_x $sram_y] -orientation MY -exact
place_macro -macro_name [[lindex $index_buffers 1] getName] -location [list $index1_x $sram_y] -orientation R0 -exact
place_macro -macro_name [$vertex_buffer getName] -location [list $vertex_x $sram_y] -orientation R0 -exact
foreach sram $srams {
  $sram setPlacementStatus FIRM
}
set channel1_left [expr {$index0_x + $sram_width}]
set channel1_right $index1_x
set channel2_left [expr {$index1_x + $sram_width}]
set channel2_right $vertex_x
puts [format "channels: 1 from %.2f to %.2f um, 2 from %.2f to %.2f um" $channel1_left $channel1_right $channel2_left $channel2_right]
check_macros $halo

# Keep cells out of the SRAMs and their halos
set block [ord::get_db_block]
foreach sram $srams {
  set box [$sram getBBox]
  set gap [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
    [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep room at the SRAM pins for hold buffers
#
# The SRAM inputs need about five hold buffers each, so the band beside each
# pin edge is held to a lower density for the logic that comes first.
set band [ord::microns_to_dbu $::env(HOLD_BUFFER_BAND)]
set gap [ord::microns_to_dbu $halo]
foreach sram $srams {
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $gap}]
    set x2 [expr {$x1 + $band}]
  } else {
    set x2 [expr {[$box xMin] - $gap}]
    set x1 [expr {$x2 - $band}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [expr {[$box yMax] + $gap}]]
  $blockage setMaxDensity $::env(HOLD_BUFFER_BAND_DENSITY)
}

# Spread a bus evenly over a span of one edge, on whole tracks, in bus order
proc spread_pins {ports layer edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge eq "west" || $edge eq "east"} {
    set tracks [$grid getGridY]
    set size [list 0.192 [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]]
  } else {
    set tracks [$grid getGridX]
    set size [list [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]] 0.192]
  }
  set offset [ord::dbu_to_microns [lindex $tracks 0]]
  set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  set count [llength $names]
  set step [expr {max(1, int(($to - $from) / $pitch / $count))}]
  set first [expr {$offset + ceil(($from + ($to - $from - $step * $pitch * ($count - 1)) / 2 - $offset) / $pitch) * $pitch}]
  set position $first
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $position]}
      south {set location [list $position 0]}
      north {set location [list $position [ord::dbu_to_microns [$die yMax]]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step * $pitch}]
  }
  puts [format "pins: %d on the %s edge on %s, from %.3f to %.3f um" $count $edge $layer $first [expr {$position - $step * $pitch}]]
}

# Every other M6 track clear of the supply straps, from a height upward
#
# The straps come in VSS and VDD pairs, as the power grid stage draws them.
proc strap_gap_tracks {from count} {
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set grid [[ord::get_db_block] findTrackGrid $m6]
  set half_wire [expr {[ord::dbu_to_microns [$m6 getWidth]] / 2.0}]
  set clearance [expr {[ord::dbu_to_microns [$m6 getSpacing]] + $half_wire}]
  set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
  set pitch $::env(PDN_M6_PITCH)
  set pair_bottom [expr {$core_bottom + $::env(PDN_M6_OFFSET) - $::env(PDN_M6_WIDTH) / 2.0}]
  set pair_height [expr {2 * $::env(PDN_M6_WIDTH) + $::env(PDN_M6_SPACING)}]
  set tracks {}
  set clear 0
  foreach track [$grid getGridY] {
    set y [ord::dbu_to_microns $track]
    if {$y < $from} continue
    set phase [expr {fmod($y - $pair_bottom + 10 * $pitch, $pitch)}]
    if {$phase < $pair_height + $clearance || $phase > $pitch - $clearance} continue
    if {[incr clear] % 2} continue
    lappend tracks $y
    if {[llength $tracks] == $count} break
  }
  if {[llength $tracks] < $count} {
    stage_fail "only [llength $tracks] M6 tracks clear of the straps above $from um"
  }
  return $tracks
}

# Place the pass-through pins
#
# fab_in and fab_out stand at the same heights on the west and east edges,
# from the SRAM row up, where M6 carries the bus across the partition. They
# take only the M6 tracks between the supply straps, so that the bus runs
# straight between them, and the top can draw its own M6 straps across the
# channels at the same heights.
suppress_message PPL 70
set m6_width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M6] getWidth]]
foreach {bus edge x} [list fab_in west 0 fab_out east $die_width] {
  set names [lsort -dictionary [lmap port [get_ports ${bus}[*]] {get_full_name $port}]]
  set tracks [strap_gap_tracks $sram_y [llength $names]]
  foreach name $names y $tracks {
    place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size [list 0.192 $m6_width] -force_to_die_boundary
  }
  puts [format "pins: %d %s pins on the %s edge on M6 between the straps, from %.3f to %.3f um" \
    [llength $names] $bus $edge [lindex $tracks 0] [lindex $tracks end]]
}

# Place the other pins by edge
#
# The fill link enters in channel 1, and the configuration word, clocks,
# resets and scan ports enter in channel 2. The raster link leaves north over
# the index buffers and the compactor, and the vertex-launch link leaves
# north over the launcher.
set north_split [expr {$index1_x + $sram_width / 2}]
spread_pins [get_ports {fill_*}] M5 south $channel1_left $channel1_right
spread_pins [get_ports {cfg_word[*] core_clk core_rst_n fab_clk fab_rst_n scan_*}] M5 south $channel2_left $channel2_right
spread_pins [get_ports {ras_*}] M5 north $margin $north_split
spread_pins [get_ports {vtx_*}] M5 north $north_split [expr {$die_width - $margin}]

# Insert taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

# Report the plan's utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set keepout 0
foreach sram $srams {
  set box [$sram getBBox]
  set x1 [expr {max([$box xMin] - $gap, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $gap, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $gap, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $gap, [$core yMax])}]
  set keepout [expr {$keepout + [ord::dbu_to_microns [expr {$x2 - $x1}]] * [ord::dbu_to_microns [expr {$y2 - $y1}]]}]
}
set placed_area [instance_area [standard_cells]]
puts [format "utilization: %.1f%% now (%.1f um2 over %.1f um2), %.1f%% expected with scan, spares and repair" \
  [expr {100 * $placed_area / ($core_area - $keepout)}] $placed_area [expr {$core_area - $keepout}] \
  [expr {100 * ($placed_area + $scan_growth + $spare_area + $growth_area) / ($core_area - $keepout)}]]

write_stage 2_floorplan.odb
write_verilog [level_path 2_floorplan.v]
stage_end
