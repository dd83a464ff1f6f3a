# Planned scan enable tree
#
# The scan enable reaches every scan flop and clock gate of a level, several
# thousand pins. Left to repair, it became a chain of large buffers, each
# driving some 80 pins spread over the block, whose slews the routed repair
# could no longer mend. This tree is planned from the placement instead:
# a leaf buffer drives the pins of one square bin, a branch buffer drives the
# leaf buffers of a larger bin, a limb buffer the branch buffers of a half
# of the block, and a trunk buffer at the centre drives the limb buffers.
# With the trunk driving the branches directly (run 023), its one net
# spanned the block and the farthest branch inputs read 378 ps. Each buffer stands at the centre of its loads, so that
# every net of the tree stays inside its bin.

# Centre of a pin's instance in um
proc pin_centre {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Input pins on a net, as timing pins
proc net_loads {net_name} {
  return [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]
}

# Group pins by square bins of the given size, splitting a bin with more
# than max_loads pins into slices along x
proc bin_pins {pins size max_loads} {
  set bins [dict create]
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    dict lappend bins [list [expr {int($x / $size)}] [expr {int($y / $size)}]] [list $pin $x $y]
  }
  set groups {}
  foreach key [lsort [dict keys $bins]] {
    set members [lsort -real -index 1 [dict get $bins $key]]
    set slices [expr {int(ceil([llength $members] / double($max_loads)))}]
    set per [expr {int(ceil([llength $members] / double($slices)))}]
    for {set first 0} {$first < [llength $members]} {incr first $per} {
      lappend groups [lrange $members $first [expr {$first + $per - 1}]]
    }
  }
  return $groups
}

# Put one buffer in front of each group, at the centre of its pins
proc buffer_groups {groups cell prefix} {
  set index 0
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach member $group {
      set x [expr {$x + [lindex $member 1] / [llength $group]}]
      set y [expr {$y + [lindex $member 2] / [llength $group]}]
    }
    insert_buffer -buffer_cell $cell -load_pins [lmap member $group {lindex $member 0}] \
      -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
  return $index
}

# Build the tree below the scan enable's port buffer net
#
# levels is a list of {bin_size cell prefix} from the leaves up: bin sizes in
# um, full master names. max_loads is the most pins a buffer of any level
# drives. One trunk buffer of trunk_cell then drives the top level.
proc build_scan_enable_tree {net_name levels max_loads trunk_cell} {
  set pins [net_loads $net_name]
  if {![llength $pins]} {
    stage_fail "scan enable tree: $net_name has no loads"
  }
  set counts {}
  foreach level $levels {
    lassign $level size cell prefix
    set count [buffer_groups [bin_pins [net_loads $net_name] $size $max_loads] $cell $prefix]
    lappend counts [format "%d %s (%.0f um bins)" $count $prefix $size]
  }
  buffer_groups [list [lmap pin [net_loads $net_name] {concat [list $pin] [pin_centre $pin]}]] \
    $trunk_cell scan_en_trunk
  puts "scan enable tree: [llength $pins] pins on [join $counts {, }], 1 scan_en_trunk"
}
