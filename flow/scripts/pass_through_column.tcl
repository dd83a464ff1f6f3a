# Pass-through register column

# Find the pass-through registers
#
# Each fab_out bit comes from one register, through at most a buffer or an
# inverter.
set fab_registers {}
foreach bterm [$block getBTerms] {
  if {![string match "fab_out*" [$bterm getName]]} continue
  set net [$bterm getNet]
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[[$driver getMaster] isSequential]} {
      lappend fab_registers [list [$bterm getName] $driver]
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
  }
}
if {[llength $fab_registers] != [llength [get_ports {fab_out[*]}]]} {
  stage_fail "found [llength $fab_registers] pass-through registers for [llength [get_ports {fab_out[*]}]] fab_out bits"
}

# Find the column
#
# The column stands east of the SRAM whose pinless east edge lies nearest
# the core's centre, beyond its halo. In the partition that is the back of
# the second index buffer, the open core nearest the centre at the height of
# the bus.
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set column_left ""
foreach macro [block_macros] {
  set box [$macro getBBox]
  if {[$macro getOrient] ne "R0" || [$box xMax] >= [$core xMax] - [ord::microns_to_dbu 10]} continue
  if {$column_left eq "" || abs([$box xMax] - $centre) < abs($column_left - $centre)} {
    set column_left [$box xMax]
  }
}
if {$column_left eq ""} {
  stage_fail "no SRAM leaves room for the pass-through column"
}
set column_left [expr {$column_left + [ord::microns_to_dbu $::env(MACRO_HALO)]}]

# Put each register at the height of its pins
#
# The detailed placer then legalizes them, two or three to a row.
set column_width [ord::microns_to_dbu $::env(PASS_THROUGH_COLUMN)]
set index 0
foreach entry $fab_registers {
  lassign $entry port inst
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {$column_left + ($index % 3) * $column_width / 3}]
  $inst setLocation $x $y
  incr index
}
puts [format "pass-through: %d registers in a %.1f um column from %.2f um" [llength $fab_registers] \
  $::env(PASS_THROUGH_COLUMN) [ord::dbu_to_microns $column_left]]

# Put the fab_in port buffers near their pins
#
# The fab_in pins lie on the west edge beside the west index buffer, whose
# M6 the bus crosses. Left to global placement, the port buffers went near
# the column, up to 107 um from their pins, and the port nets' slews broke
# the limit once routed (run 023). Each buffer now stands at its pin's
# height just east of that SRAM's halo and hold buffer band, in three
# staggered columns 1.5 um apart, so that its port net is about 45 um of
# straight M6 and its own output drives the rest of the way to the column.
set west_edge ""
foreach macro [block_macros] {
  set box [$macro getBBox]
  if {$west_edge eq "" || [$box xMin] < [lindex $west_edge 0]} {
    set west_edge [list [$box xMin] [$box xMax]]
  }
}
set buffer_left [expr {[lindex $west_edge 1] + [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + $::env(HOLD_BUFFER_BAND) + 0.6}]]}]
set step [ord::microns_to_dbu 1.5]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match "fab_in*" [$bterm getName]]} continue
  set buffer "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    stage_fail "[$bterm getName] has no port buffer"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {$buffer_left + ($moved % 3) * $step}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  incr moved
}
if {$moved != [llength [get_ports {fab_in[*]}]]} {
  stage_fail "moved $moved fab_in port buffers for [llength [get_ports {fab_in[*]}]] ports"
}
puts [format "pass-through: %d fab_in port buffers from %.2f um" $moved [ord::dbu_to_microns $buffer_left]]
