# Port registers into the port skew window, on the routed top
#
# Reads ECO_INPUT.odb with its extracted ECO_INPUT.spef and writes
# ECO_OUTPUT.odb. Sign-off holds each register on a port path within 5% of
# the period (47.2 ps on core_clk) of the clock's mean arrival at all its
# registers, at every corner. On run 043's final database it found 63
# port registers 47 to 60 ps before the mean at the slow corner (the AXI
# read data and command registers beside the south and west pins, on
# eleven leaf nets of the register tree) and two 62 ps after it (a scan
# chain's first and last register in fill buffer 2, behind one split copy
# of an entry clock gate whose registers all arrive 61 to 64 ps late).
#
# The rounds' port skew step delayed whole tree branches, and the hold
# buffers that this took beside the AXI pins left the detailed route with
# markers (run 043). This stage works leaf by leaf, with margin ps inside
# the window as its aim:
#
# * An early leaf's buffer is given the master, among the kit's buffers in
#   every threshold voltage, that brings its port registers into the aim
#   with the least delay, without a clock pin slew above the worst that
#   the tree had before. A change of threshold voltage alone keeps every
#   shape. Where no master will do, a delay cell goes in front of the
#   early port registers alone, and its master is chosen the same way.
# * A late register behind a clock gate moves to the nearest leaf of
#   another copy of the same gate (the same master, enable and test
#   enable) whose registers lie inside the aim.
#
# A swap keeps the extracted parasitics of the leaf's nets; a moved pin or
# a new cell takes its nets' parasitics away, so their registers are
# judged without wires, and the aim's margin covers that. Hold is then
# fixed by delay cells in front of the endpoints, and only the changed nets
# and their neighbours are routed again. The stage fails where a port
# register still lies outside the window, or setup is negative.

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_round.tcl]
source [file join [file dirname [info script]] eco_reroute.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
source [file join [file dirname [info script]] top_eco.tcl]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
stage_start $output
read_top_stage $input.odb
read_constraints $::env(SDC_FILE)
set_wires
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [level_path $input.spef]
}
read_built_constraints
report_corner_slack extracted

# The window is 5% of the period; the aim lies margin ps inside it
set margin 5.0
set window_share 0.05

# Offsets in ps from the means, {pin {corner offset}}
proc port_offsets {clock pins} {
  sta::worst_slack_cmd max
  set offsets [dict create]
  foreach pin $pins {
    set latency [pin_latency $pin $clock]
    dict set offsets $pin [dict map {corner time} $latency {expr {$time - [dict get $::means $clock $corner]}}]
  }
  return $offsets
}

# Earliest and latest offset over pins and corners
proc offset_span {offsets} {
  set values {}
  dict for {pin corners} $offsets {
    lappend values {*}[dict values $corners]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Worst slew in ps at any corner at a list of pin objects
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Clock pins of the registers on a net, by the timer's names
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins [string map {\\ {}} [$iterm getName]]
    }
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Buffers that may drive a leaf, from the strongest down
#
# Every size up to BUFx12f in every threshold voltage, fastest first within
# a size, but the masters that the flow does not use. The first master in
# this order that brings a leaf's port registers into the aim is taken, as
# the one that adds the least delay.
proc leaf_masters {} {
  set masters {}
  foreach size {12f 12 10 8 6f 5 4f 4 3 2} {
    foreach vt {SL L R} {
      set name BUFx${size}_ASAP7_75t_$vt
      if {[[ord::get_db] findMaster $name] eq "NULL"} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend masters $name
      }
    }
  }
  return $masters
}

# Give a leaf's buffer the master that brings pins into the aim with the least delay
#
# pins are the leaf's port registers; every register on the leaf counts
# for the slew. Returns 1 when a master does, and leaves the buffer's own
# master and 0 when none does.
proc choose_leaf_master {inst clock pins aim slew_limit} {
  set original [[$inst getMaster] getName]
  set loads [get_pins [register_clock_pins [[$inst findITerm Y] getNet]]]
  set best ""
  foreach master [leaf_masters] {
    $inst swapMaster [[ord::get_db] findMaster $master]
    lassign [offset_span [port_offsets $clock $pins]] earliest latest
    if {$earliest >= -$aim && $latest <= $aim && [worst_slew $loads] <= $slew_limit} {
      set best $master
      break
    }
  }
  if {$best eq ""} {
    $inst swapMaster [[ord::get_db] findMaster $original]
    return 0
  }
  if {[footprint [[ord::get_db] findMaster $original]] ne [footprint [$inst getMaster]]} {
    $inst setPlacementStatus PLACED
  }
  lassign [offset_span [port_offsets $clock $pins]] earliest latest
  puts [format "port skew: %s %s -> %s, %d port registers now %+.1f to %+.1f ps" [$inst getName] $original $best \
    [llength $pins] $earliest $latest]
  return 1
}

# The gate at the root of a clock net: the first instance up the tree that
# is no buffer, or NULL at a port
proc clock_net_root {net} {
  while {1} {
    set inst [net_driver $net]
    if {$inst eq "NULL"} {
      return "NULL"
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# What makes two clock gates copies of one another
proc gate_signature {gate} {
  set nets {}
  foreach pin {E SE} {
    set iterm [$gate findITerm $pin]
    lappend nets [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }
  return [list [footprint [$gate getMaster]] {*}$nets]
}

# Leaf nets under a gate: nets below its output, through buffers, that clock registers
proc gate_leaf_nets {gate} {
  set leaves {}
  set nets {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [register_clock_pins $net]]} {
      lappend leaves $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $leaves
}

# Move a late register to the nearest leaf of a copy of its gate that lies inside the aim
proc move_late_register {pin clock aim} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set gate [clock_net_root [$iterm getNet]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    stage_fail "$pin is late and behind no clock gate; nothing here moves it"
  }
  set signature [gate_signature $gate]
  lassign [box_centre [$iterm getBBox]] px py
  set best "NULL"
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {$inst eq $gate || ![string match ICG* [[$inst getMaster] getName]]} continue
    if {[gate_signature $inst] ne $signature} continue
    foreach net [gate_leaf_nets $inst] {
      lassign [offset_span [port_offsets $clock [register_clock_pins $net]]] earliest latest
      if {$earliest < -$aim / 2 || $latest > $aim / 2} continue
      lassign [box_centre [[net_driver $net] getBBox]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    stage_fail "no copy of [$gate getName] has a leaf inside the aim for $pin"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $best
  lassign [offset_span [port_offsets $clock [list $pin]]] earliest latest
  puts [format "port skew: %s from %s to %s, its buffer %.1f um away, now %+.1f to %+.1f ps" $pin [$old getName] \
    [$best getName] [ord::dbu_to_microns $best_distance] $earliest $latest]
}

# Port registers by clock, and each clock's mean and window
set port_pins [dict create]
foreach name [port_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {![llength $pin]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  dict lappend port_pins [get_full_name $clocks] [get_full_name $pin]
}
set means [dict create]
set windows [dict create]
dict for {clock pins} $port_pins {
  foreach corner $::env(CORNERS) {
    dict set means $clock $corner [mean_clock_arrival $clock $corner]
  }
  dict set windows $clock [expr {$window_share * [get_property [get_clocks $clock] period]}]
  lassign [offset_span [port_offsets $clock $pins]] earliest latest
  puts [format "port skew: %s, %d port registers from %+.1f to %+.1f ps of the mean, window %.1f ps" \
    $clock [llength $pins] $earliest $latest [dict get $windows $clock]]
}

# The tree's worst clock pin slew, which no swap may pass
set slew_limit [worst_slew [all_registers -clock_pins]]
puts [format "port skew: worst clock pin slew %.1f ps" $slew_limit]

eco_begin

# Early leaves, then late registers
set delay_buffer $::env(DELAY_BUFFER)_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set swaps 0
set delay_cells 0
set moves 0
dict for {clock pins} $port_pins {
  set aim [expr {[dict get $windows $clock] - $margin}]

  # A pass can move registers that were inside the aim: a leaf with a
  # weaker buffer loads its branch less, so its neighbours come earlier.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set early [dict create]
    set late {}
    dict for {pin corners} [port_offsets $clock $pins] {
      set values [dict values $corners]
      if {[tcl::mathfunc::min {*}$values] < -$aim} {
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        dict lappend early [$net getName] $pin
      } elseif {[tcl::mathfunc::max {*}$values] > $aim} {
        lappend late $pin
      }
    }
    if {![dict size $early] && ![llength $late]} {
      break
    }
    puts "port skew: $clock pass $pass, [dict size $early] early leaves, [llength $late] late registers"
    dict for {name early_pins} $early {
      set net [$block findNet $name]
      set leaf_ports {}
      foreach pin [register_clock_pins $net] {
        if {[lsearch -exact $pins $pin] >= 0} {
          lappend leaf_ports $pin
        }
      }
      set inst [net_driver $net]
      if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        stage_fail "$name clocks early port registers and no buffer drives it"
      }
      if {[choose_leaf_master $inst $clock $leaf_ports $aim $slew_limit]} {
        incr swaps
        continue
      }
      # A delay cell in front of the early port registers alone
      puts "port skew: no master of [$inst getName] brings $name into the aim, a delay cell in front of [llength $early_pins] registers"
      for {set cells 1} {1} {incr cells} {
        if {$cells > 2} {
          stage_fail "$name: two delay cells do not bring its port registers into the aim"
        }
        set xs [lmap pin $early_pins {lindex [box_centre [[sta::sta_to_db_pin [get_pins $pin]] getBBox]] 0}]
        set ys [lmap pin $early_pins {lindex [box_centre [[sta::sta_to_db_pin [get_pins $pin]] getBBox]] 1}]
        set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
          [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
        set driver [insert_clock_buffer $delay_buffer $early_pins $location clock_${clock}_port_skew_$delay_cells]
        incr delay_cells
        if {[choose_leaf_master $driver $clock $early_pins $aim $slew_limit]} {
          break
        }
      }
    }
    foreach pin $late {
      move_late_register $pin $clock $aim
      incr moves
    }
  }
  lassign [offset_span [port_offsets $clock $pins]] earliest latest
  puts [format "port skew: %s, %d port registers from %+.1f to %+.1f ps of the mean after the changes" \
    $clock [llength $pins] $earliest $latest]
  if {$earliest < -[dict get $windows $clock] || $latest > [dict get $windows $clock]} {
    stage_fail "$clock port registers still lie outside the [format %.1f [dict get $windows $clock]] ps window"
  }
}
puts "port skew: $swaps leaf masters swapped, $delay_cells delay cells, $moves registers moved"
report_corner_slack port_skew

# Hold, with a margin for the new nets' wires
#
# A moved register launches its scan chain's next bit 40 ps earlier, and
# five delay cells are allowed for that.
eco_hold_fix $output 2.0 5
report_corner_slack hold_fix
foreach corner $::env(CORNERS) {
  set setup [worst_slack -corner $corner -max]
  if {$setup < 0} {
    stage_fail [format "setup slack %.1f ps at the %s corner after the changes" $setup $corner]
  }
}

eco_finish $output
stage_end
