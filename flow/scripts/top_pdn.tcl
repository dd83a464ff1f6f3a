# Top power grid

source [file join [file dirname [info script]] top_setup.tcl]
stage_start pdn
read_top_stage 2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partition row
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [block_macros] {expr {[[$inst getMaster] getName] eq "mpa_partition" ? $inst : [continue]}}]]
set row_bottom [[[lindex $partitions 0] getBBox] yMin]
set row_top [[[lindex $partitions 0] getBBox] yMax]
set die [$block getDieArea]

# Follow the partitions' M6 straps
#
# The pass-through bus crosses the channels and end strips on M6, level with
# the partitions' pins, which lie between the partitions' own M6 supply
# straps. The top's M6 straps take the same pitch and heights, so that they
# cross the channels and end strips between the bus wires.
set m6 [$tech findLayer M6]
set strap_bottoms {}
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m6} {
        lappend strap_bottoms [expr {[$box yMin] + $row_bottom}]
      }
    }
  }
}
set strap_bottoms [lsort -integer -unique $strap_bottoms]
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch [ord::dbu_to_microns [expr {[lindex $strap_bottoms 2] - [lindex $strap_bottoms 0]}]]
set core [$block getCoreArea]
set m6_offset [expr {fmod([ord::dbu_to_microns [expr {[lindex $strap_bottoms 0] - [$core yMin]}]] + $m6_width / 2.0, $m6_pitch)}]
set m6_offset [format %.3f $m6_offset]
puts "power grid: M6 straps at a pitch of $m6_pitch um from $m6_offset um, as in the partitions"

# Put both supplies on M7 in every gap between partitions
#
# M7 straps alternate VDD and VSS every half pitch. Their offset is chosen
# so that each end strip and channel holds a VDD and a VSS strap whole,
# whose M6 straps then feed the cells there.
set m7_width $::env(PDN_TOP_WIDTH)
set m7_pitch $::env(PDN_TOP_PITCH)
set gaps {}
set left [ord::dbu_to_microns [$core xMin]]
foreach partition $partitions {
  set box [$partition getBBox]
  lappend gaps [list $left [ord::dbu_to_microns [$box xMin]]]
  set left [ord::dbu_to_microns [$box xMax]]
}
lappend gaps [list $left [ord::dbu_to_microns [$core xMax]]]
set core_left [ord::dbu_to_microns [$core xMin]]
set best_offset {}
set best_clearance -1
for {set offset 0.0} {$offset < $m7_pitch} {set offset [expr {$offset + 0.018}]} {
  set clearance 1e9
  foreach gap $gaps {
    lassign $gap x1 x2
    foreach net_phase {0 1} {
      set inside -1e9
      set first [expr {int(ceil(($x1 - $core_left - $offset) / $m7_pitch)) - 1}]
      for {set k $first} {$k <= $first + 2} {incr k} {
        set centre [expr {$core_left + $offset + ($k + $net_phase / 2.0) * $m7_pitch}]
        set room [expr {min($centre - $m7_width / 2.0 - $x1, $x2 - $centre - $m7_width / 2.0)}]
        set inside [expr {max($inside, $room)}]
      }
      set clearance [expr {min($clearance, $inside)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset [format %.3f $offset]
  }
}
if {$best_clearance < 0.1} {
  stage_fail "no M7 offset puts both supplies in every channel and end strip"
}
puts [format "power grid: M7 straps at a pitch of %.2f um from %s um, both supplies in every gap with %.3f um to spare" \
  $m7_pitch $best_offset $best_clearance]

# Standard cell grid
#
# M1 rails with M2 over them carry the vias up to the M5 straps, which the M6
# straps cross. M7 straps run over the whole die and are the top's supply
# pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset $best_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts, since the default array breaks the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Partition grid
#
# Each partition's supply pins are M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells mpa_partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
#
# The SRAMs' supply pins are M4 rails, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(TOP_SRAMS) \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Pull the M6 strap ends back from the partition edges
#
# A strap that ends at a partition's edge (pdngen stops it 0.13 to 0.16 um
# short) runs beside the first nanometres of the pass-through wires that
# leave the pins next to it, 48 nm away, and a strap as wide as these needs
# more than that (run 033's detailed route kept six such M6 markers). The
# ends of straps beside a pass-through pin are pulled back by 0.1 um, which
# keeps every M6 to M7 via in the channels, and the vias to M5 left off the
# shortened strap go with it.
set pullback [ord::microns_to_dbu 0.1]
set reach [ord::microns_to_dbu 0.3]
set near_pin [ord::microns_to_dbu 0.1]
set edges {}
set pin_spans {}
foreach partition $partitions {
  lappend edges [[$partition getBBox] xMin] [[$partition getBBox] xMax]
  foreach iterm [$partition getITerms] {
    if {[string match fab_* [[$iterm getMTerm] getName]]} {
      lappend pin_spans [list [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]]
    }
  }
}
set trimmed 0
set cut_vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set removed {}
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
      if {[$shape yMax] <= $row_bottom || [$shape yMin] >= $row_top} continue
      set beside_pin 0
      foreach span $pin_spans {
        lassign $span pin_y1 pin_y2
        if {[$shape yMin] < $pin_y2 + $near_pin && [$shape yMax] > $pin_y1 - $near_pin} {
          set beside_pin 1
        }
      }
      if {!$beside_pin} continue
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      if {[lsearch -exact [lmap edge $edges {expr {abs($x1 - $edge) <= $reach}}] 1] >= 0} {
        lappend removed [list $x1 [expr {$x1 + $pullback}] [$shape yMin] [$shape yMax]]
        set x1 [expr {$x1 + $pullback}]
      }
      if {[lsearch -exact [lmap edge $edges {expr {abs($x2 - $edge) <= $reach}}] 1] >= 0} {
        lappend removed [list [expr {$x2 - $pullback}] $x2 [$shape yMin] [$shape yMax]]
        set x2 [expr {$x2 - $pullback}]
      }
      if {$x1 == [$shape xMin] && $x2 == [$shape xMax]} continue
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      set type [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      odb::dbSBox_create $swire $m6 $x1 $y1 $x2 $y2 $type
      incr trimmed
    }
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {$m6 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
      foreach region $removed {
        lassign $region rx1 rx2 ry1 ry2
        if {[$shape xMax] > $rx1 && [$shape xMin] < $rx2 && [$shape yMax] > $ry1 && [$shape yMin] < $ry2} {
          odb::dbSBox_destroy $shape
          incr cut_vias
          break
        }
      }
    }
  }
}
puts "power grid: $trimmed M6 strap pieces beside pass-through pins pulled back from partition edges, $cut_vias vias removed with them"
if {!$trimmed} {
  stage_fail "no M6 strap ends on a partition edge, so the pull-back found nothing"
}

# Check the grid
#
# Every gap between partitions must join M6 straps of both supplies to M7,
# and every partition must be joined to the M7 straps. No M6 supply shape may
# come nearer a pass-through pin than the layer's spacing.
check_supplies
set spacing [$m6 getSpacing]
set pins {}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    if {![string match fab_* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend pins [list [$box yMin] [$box yMax]]
  }
}
set joins [dict create]
set fed [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape yMax] <= $row_bottom || [$shape yMin] >= $row_top} continue
      if {![$shape isVia]} {
        if {[$shape getTechLayer] ne $m6} continue
        foreach pin $pins {
          lassign $pin y1 y2
          if {[$shape yMin] < $y2 + $spacing && [$shape yMax] > $y1 - $spacing} {
            stage_fail "an M6 $net strap at [ord::dbu_to_microns [$shape yMin]] um lies on a pass-through pin"
          }
        }
        continue
      }
      set via [$shape getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
        foreach gap $gaps {
          lassign $gap x1 x2
          if {[ord::dbu_to_microns [$shape xMin]] >= $x1 && [ord::dbu_to_microns [$shape xMax]] <= $x2} {
            dict incr fed [list $gap $net]
          }
        }
      }
      foreach partition $partitions {
        set box [$partition getBBox]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]} {
          dict incr joins [$partition getName]
        }
      }
    }
  }
}
foreach gap $gaps {
  foreach net {VDD VSS} {
    if {![dict exists $fed [list $gap $net]]} {
      stage_fail [format "no %s via joins M6 to M7 in the gap from %.3f to %.3f um" $net {*}$gap]
    }
  }
  puts [format "power grid: gap from %.3f to %.3f um, M6 joined to M7 by %d VDD and %d VSS vias" {*}$gap \
    [dict get $fed [list $gap VDD]] [dict get $fed [list $gap VSS]]]
}
foreach partition $partitions {
  set name [$partition getName]
  if {![dict exists $joins $name]} {
    stage_fail "$name is not joined to the M7 straps"
  }
  puts "power grid: $name joined to M7 by [dict get $joins $name] via arrays"
}

write_stage 3_pdn.odb
stage_end
