# Top clock steps

# Ungated leaf nets of a clock's register tree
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

# Centre of an instance or a pin, in DBU
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang a clock pin on the nearest leaf of the ungated tree
proc hang_on_leaf {iterm leaves} {
  lassign [box_centre [$iterm getBBox]] px py
  set best "NULL"
  set best_distance 1e12
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [box_centre [[$driver getInst] getBBox]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    stage_fail "no ungated leaf for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "clock tree: %s on leaf %s, its buffer %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Insertion delay of the partition's clock pin in one corner's view, in ps
#
# The view's comment gives its registers' mean clock latency from each
# clock pin (views.tcl), which is 0 for a view written before the
# partition's tree was built. The middle of min_clock_tree_path and
# max_clock_tree_path, taken before run 038, was 10.7 ps (slow) and 13.8 ps
# (fast) above the mean of run 031's partition.
proc view_insertion {lib pin} {
  set text [read_file $lib]
  if {![regexp {\n  comment : "mean register clock latency from the clock pin: ([^"]*)";} $text -> means]} {
    stage_fail "$lib gives no mean register clock latency"
  }
  if {![regexp "(?:^|, )$pin (-?\[0-9.\]+) ps" $means -> time]} {
    stage_fail "$lib gives no mean register clock latency for $pin"
  }
  return $time
}

# Clock arrival at a pin by corner, in ps, midway between early and late
proc pin_latency {pin clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals $clock]} {
    stage_fail "$pin has no arrival of $clock"
  }
  return [dict map {corner time} [dict get $arrivals $clock] {expr {$time * 1e12}}]
}

# Each partition pin's error against its target, by corner, in ps
#
# The target is the mean latency of the top's registers less the
# partition's insertion delay. A positive error is a partition pin that is
# clocked late.
proc partition_clock_errors {clock insertion partitions} {
  set means [dict map {corner time} $insertion {mean_clock_arrival $clock $corner}]
  set errors {}
  foreach partition $partitions {
    set latency [pin_latency $partition/$clock $clock]
    dict for {corner time} $insertion {
      set target [expr {[dict get $means $corner] - $time}]
      dict set errors $partition $corner [expr {[dict get $latency $corner] - $target}]
    }
  }
  return $errors
}

# Insert a clock buffer in front of some pins
proc insert_clock_buffer {cell pins location name} {
  set loads [get_pins $pins]
  insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net
  set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  stage_fail "no buffer drives [get_full_name [lindex $loads 0]]"
}

# Drive a partition's clock pin from its port by a chain of repeaters
#
# The chain runs up from the port and then along the gap under the
# partition row, with a repeater every spacing um, the first one next to
# the pin.
proc drive_partition_pin {partition clock cell spacing} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $partition] findITerm $clock]
  set port [$block findBTerm $clock]
  $iterm connect [$port getNet]
  lassign [lmap value [box_centre [$iterm getBBox]] {ord::dbu_to_microns $value}] pin_x pin_y
  lassign [lmap value [box_centre [$port getBBox]] {ord::dbu_to_microns $value}] port_x port_y
  set turn_y [expr {$pin_y - 2.0}]
  set across [expr {abs($pin_x - $port_x)}]
  set length [expr {$across + abs($turn_y - $port_y)}]
  set pins $partition/$clock
  set count 0
  for {set distance 1.0} {$distance < $length} {set distance [expr {$distance + $spacing}]} {
    if {$distance <= $across} {
      set x [expr {$pin_x + ($port_x > $pin_x ? $distance : -$distance)}]
      set location [list $x $turn_y]
    } else {
      set location [list $port_x [expr {$turn_y - ($distance - $across)}]]
    }
    set buffer [insert_clock_buffer $cell $pins $location clock_${partition}_${clock}_$count]
    set pins [$buffer getName]/A
    incr count
  }
  puts [format "clock tree: %s/%s driven from its port by %d repeaters over %.1f um" $partition $clock $count $length]
}

# Weighted sum of each partition pin's errors over the corners, in ps
proc partition_clock_sums {clock insertion partitions label} {
  set errors [partition_clock_errors $clock $insertion $partitions]
  set sums [dict map {partition corners} $errors {
    tcl::mathop::+ {*}[lmap {corner error} $corners {expr {$error * $::env(PARTITION_CLOCK_WEIGHT_[string toupper $corner])}}]
  }]
  puts "clock tree: $clock $label, error sums [join [lmap {partition sum} $sums {format {%s %+.1f ps} $partition $sum}] {, }]"
  return $sums
}

# Bring each partition's clock pin to its latency target
#
# Both corners count: a pin is on target once the weighted sum of its two
# errors is within the tolerance. While a partition pin is late, delay cells go in
# front of the register tree's root. Each pin that is then early gets delay
# cells in front of the repeater that drives it. The register tree is never
# delayed once a pin has been, so the two steps cannot chase each other.
# The number of cells in a round follows the delay that one cell gave in
# the round before.
proc balance_partition_clock {clock insertion partitions root_pins cell tolerance} {
  set block [ord::get_db_block]
  set added 0
  set step [expr {2.0 * $tolerance}]

  # Delay the register tree while a pin is late
  lassign [box_centre [[$block findBTerm $clock] getBBox]] root_x root_y
  set root_location [list [ord::dbu_to_microns $root_x] [expr {[ord::dbu_to_microns $root_y] + 2.0}]]
  set previous {}
  for {set round 1} {$round <= 20} {incr round} {
    estimate_parasitics -placement
    set sums [partition_clock_sums $clock $insertion $partitions "root round $round"]
    set latest [tcl::mathfunc::max {*}[dict values $sums]]
    if {[llength $previous]} {
      set step [expr {max(5.0, ($previous - $latest) / $count)}]
    }
    if {$latest <= $tolerance} break
    set count [expr {max(1, round($latest / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_clock_buffer $cell $root_pins $root_location clock_${clock}_root_delay_$added
      incr added
    }
    set previous $latest
  }

  # Delay each pin that is early
  set steps [dict create]
  set counts [dict create]
  set previous [dict create]
  for {set round 1} {$round <= 20} {incr round} {
    estimate_parasitics -placement
    set sums [partition_clock_sums $clock $insertion $partitions "pin round $round"]
    set moves 0
    dict for {partition sum} $sums {
      if {[dict exists $previous $partition]} {
        dict set steps $partition [expr {max(5.0, ($sum - [dict get $previous $partition]) / [dict get $counts $partition])}]
        dict unset previous $partition
      }
      if {$sum >= -$tolerance} continue
      set pin_step [expr {[dict exists $steps $partition] ? [dict get $steps $partition] : $step}]
      set count [expr {max(1, round(-$sum / $pin_step))}]
      set driver [partition_pin_driver $partition $clock]
      lassign [lmap value [box_centre [$driver getBBox]] {ord::dbu_to_microns $value}] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_clock_buffer $cell [$driver getName]/A [list $x $y] clock_${partition}_${clock}_delay_$added
        incr added
      }
      dict set counts $partition $count
      dict set previous $partition $sum
      incr moves
    }
    if {!$moves} break
  }
  estimate_parasitics -placement
  report_partition_clocks $clock $insertion $partitions balanced
  puts "clock tree: $added delay cells on $clock"
}

# Delay each partition pin that is early against its target
#
# A pin whose weighted error sum is more than the tolerance early gets one
# delay cell for each step ps of the sum in front of the repeater that
# drives it. The cells are named NAME_N from N = FIRST on, and the number
# of cells added is returned.
proc delay_early_partition_pins {clock insertion partitions cell tolerance step label name first} {
  set sums [partition_clock_sums $clock $insertion $partitions $label]
  set added 0
  dict for {partition sum} $sums {
    if {$sum >= -$tolerance} continue
    set driver [partition_pin_driver $partition $clock]
    lassign [lmap value [box_centre [$driver getBBox]] {ord::dbu_to_microns $value}] x y
    for {set index 0} {$index < max(1, round(-$sum / $step))} {incr index} {
      insert_clock_buffer $cell [$driver getName]/A [list $x $y] clock_${partition}_${clock}_${name}_[expr {$first + $added}]
      incr added
    }
  }
  return $added
}

# Repeater that drives a partition's clock pin
proc partition_pin_driver {partition clock} {
  set net [[[[ord::get_db_block] findInst $partition] findITerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  stage_fail "nothing drives $partition/$clock"
}

# Report each partition pin's latency and error against its target
proc report_partition_clocks {clock insertion partitions label} {
  set means [dict map {corner time} $insertion {mean_clock_arrival $clock $corner}]
  set errors [partition_clock_errors $clock $insertion $partitions]
  foreach partition $partitions {
    set latency [pin_latency $partition/$clock $clock]
    dict for {corner time} $insertion {
      puts [format "clock %s %s %s %s: pin %.1f ps, insertion %.1f ps, registers %.1f ps, error %+.1f ps" $label $clock \
        $partition $corner [dict get $latency $corner] $time [dict get $means $corner] [dict get $errors $partition $corner]]
    }
  }
}
