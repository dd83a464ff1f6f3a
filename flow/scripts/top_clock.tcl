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

# Split the clock gates that clock more than group registers
#
# A gate over many registers gets a deep tree of its own, and the tree
# builder then hangs the gate near the root to keep its registers on time,
# which leaves the gate's enable little of the cycle. In run 038 the fill
# buffers' entry gates clocked 520 registers each over three buffer levels,
# stood at 336 ps of the registers' 600 and missed setup by 24 ps at the
# clock tree stage, from the partitions' fill_ready. Each such gate's
# registers are halved along their longer extent until every group has at
# most group registers, and each group after the first gets a copy of the
# gate, on the same clock, enable and test enable. place is "group" (each
# gate at its group's centre) or "gate" (every copy where the gate stood,
# which keeps the enable's net short). The gate and its copies take the
# SLVT cell, whose enable setup is about 18 ps below the RVT cell's at the
# slow corner (ICGx1, 67.5 against 49.1 ps at the same edges). The test
# enable pins of a gate and its copies get a buffer of their own (cell)
# where the gate stood, fed from the gate's net of the scan enable's tree:
# in run 039's first global route that net, a leaf of the tree, reached
# 72 copies' pins with up to 616 ps of slew, and repair leaves it alone
# while case analysis holds scan_en.
proc split_clock_gates {group place cell} {
  set block [ord::get_db_block]
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [box_centre [$iterm getBBox]] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $group || [llength [$gated getBTerms]]} continue
    set groups [halve_sinks $sinks $group]
    lassign [$inst getLocation] gate_x gate_y
    set fast_name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_SL]
    set fast [[ord::get_db] findMaster $fast_name]
    if {$fast eq "NULL"} {
      stage_fail "no master $fast_name"
    }
    $inst swapMaster $fast
    set master $fast
    set se_name "[$inst getName]_se"
    set se_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${se_name}_buffer]
    set se_net [odb::dbNet_create $block $se_name]
    [$se_buffer findITerm A] connect [[$inst findITerm SE] getNet]
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $se_net
    [$se_buffer findITerm Y] connect $se_net
    $se_buffer setLocation $gate_x $gate_y
    $se_buffer setPlacementStatus PLACED
    set index 0
    foreach members $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $members {
        lassign $sink iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_split_$index"]
        set net [odb::dbNet_create $block "[$gated getName]_split_$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$gate findITerm GCLK] connect $net
        foreach sink $members {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      if {$place eq "group"} {
        $gate setLocation $x $y
      } else {
        $gate setLocation $gate_x $gate_y
      }
      $gate setPlacementStatus PLACED
      incr index
    }
    puts "clock tree: [$inst getName] split into $index gates over [llength $sinks] registers"
  }
  global_connect
  puts "clock tree: $copies clock gate copies"
  return $copies
}

# Halve a list of {iterm x y} sinks along its longer extent until every
# part has at most group sinks
proc halve_sinks {sinks group} {
  if {[llength $sinks] <= $group} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_sinks [lrange $sorted 0 [expr {$half - 1}]] $group] \
    [halve_sinks [lrange $sorted $half end] $group]]
}

# Register clock pins behind a clock gate, through its tree buffers
proc gated_clock_pins {gate} {
  set pins {}
  set net [[$gate findITerm GCLK] getNet]
  set nets [expr {$net eq "NULL" ? {} : [list $net]}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# Bring the registers behind each clock gate to the clock's mean
#
# The tree builder hangs each gate on a leaf of the register tree and
# balances below the gate, so a gate's registers can come early, and the
# gate's enable then has the less time. In run 039's first tree, 64
# registers behind one split entry gate stood 36 ps before the mean of
# 536 ps at the slow corner, and 33 behind another 91 ps before it, on
# gates whose enables missed setup by 33 and 52 ps. A gate whose
# registers' mean lies more than tolerance before the clock's mean gets a
# delay cell in front of its clock pin, one a round, shared by the early
# gates on one net.
proc delay_early_gates {clock cell tolerance rounds} {
  set block [ord::get_db_block]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins [gated_clock_pins $inst]
    if {[llength $pins]} {
      dict set gates [$inst getName] $pins
    }
  }
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
    set early [dict create]
    set offsets {}
    dict for {gate pins} $gates {
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $gate/CLK] vertices] 0] rise]
      if {![dict exists $arrivals $clock]} continue
      set times [lmap pin $pins {dict get [pin_latency $pin $clock] slow}]
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      lappend offsets $offset
      if {$offset < -$tolerance} {
        set iterm [[$block findInst $gate] findITerm CLK]
        dict lappend early [[$iterm getNet] getName] $iterm
      }
    }
    if {![llength $offsets]} break
    puts [format "clock tree: %s gates, round %d, registers' means %+.1f to %+.1f ps from the clock's mean at the slow corner, %d early gates" \
      $clock $round [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
      [tcl::mathop::+ 0 {*}[lmap {net iterms} $early {llength $iterms}]]]
    if {![dict size $early]} break
    dict for {net iterms} $early {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [box_centre [$iterm getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $iterms]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $iterms]}]]]
      set loads [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/CLK}]
      set name clock_${clock}_gate_delay_$added
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location -buffer_name $name -net_name ${name}_net
      [[lindex $iterms 0] getNet] setSigType CLOCK
      incr added
    }
  }
  puts "clock tree: $added gate delay cells on $clock"
}

# Bring early port registers into the port skew window
#
# Sign-off holds each register on a port path within 5% of the period
# (47 ps on core_clk) of the clock's mean arrival at the registers. In
# run 036 the 267 port registers behind clkbuf_4_12__f_core_clk_regs (the
# AXI read data) were clocked 47 to 55 ps before the mean at the slow
# corner, since the gated fill-buffer trees, over half the registers,
# arrive 20 to 36 ps after it. A branch whose port registers come earlier
# than port_early (35 ps) gets delay cells in front of the buffer that drives
# their leaf buffers, one at a time, while its earliest port register is
# still before port_target (25 ps) and its latest is not yet after it. A late
# branch is listed and left alone, since only the rest of the tree could
# be delayed for it.
#
# cell is the delay cell, label goes into the cells' names, most is the
# most cells a branch gets, and estimate asks for placement parasitics
# after each cell, where no extracted ones are read.
proc port_registers {} {
  set registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $registers]
}
# The buffer two stages in front of a clock pin: the one that drives its leaf buffer
proc clock_branch {iterm} {
  set inst "NULL"
  set net [$iterm getNet]
  for {set stage 0} {$stage < 2 && $net ne "NULL"} {incr stage} {
    set inst "NULL"
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set inst [$load getInst]
      }
    }
    if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[string match BUF* [[$inst getMaster] getName]] ? $inst : "NULL"}]
}
proc branch_offsets {clock pins} {
  set mean [mean_clock_arrival $clock slow]
  set offsets [lmap pin $pins {expr {[dict get [pin_latency $pin $clock] slow] - $mean}}]
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
proc delay_early_port_branches {cell label most estimate} {
  set port_early 35.0
  set port_target 25.0
  set block [ord::get_db_block]
  if {$estimate} {
    estimate_parasitics -placement
  }
  set port_delay_cells 0
  set branches [dict create]
  foreach name [port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set clocks [get_property [get_pins $name/CLK] clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_full_name $clocks]
    set branch [clock_branch $iterm]
    if {$branch eq "NULL"} continue
    dict lappend branches [list $clock [$branch getName]] $name/CLK
  }
  dict for {key pins} $branches {
    lassign $key clock branch
    lassign [branch_offsets $clock $pins] earliest latest
    if {$latest > $port_early} {
      puts [format "port skew: %s branch %s has port registers %.1f to %+.1f ps from the mean at the slow corner, late, left alone" \
        $clock $branch $earliest $latest]
    }
    if {$earliest >= -$port_early} continue
    set first_offset $earliest
    set added 0
    while {$earliest < -$port_target && $latest < $port_target && $added < $most} {
      set inst [$block findInst $branch]
      lassign [box_centre [$inst getBBox]] x y
      set input [[[$inst findITerm A] getNet] getName]
      insert_clock_buffer $cell $branch/A [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 2000}]]] \
        clock_${clock}_${label}_port_delay_$port_delay_cells
      incr port_delay_cells
      incr added
      if {$estimate} {
        estimate_parasitics -placement
      }
      lassign [branch_offsets $clock $pins] earliest latest
    }
    puts [format "port skew: %s branch %s, %d port registers from %+.1f to %+.1f ps at the slow corner, %d delay cells" \
      $clock $branch [llength $pins] $first_offset $earliest $added]
  }
  puts "port skew: $port_delay_cells delay cells"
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
