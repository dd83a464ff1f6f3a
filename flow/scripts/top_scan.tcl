# Top scan chains

# Clock domain of a flop: the port behind its clock pin, through one clock gate
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  return [lindex $ports 0]
}

# Move a port from its tied driver to another net
#
# The RTL ties the scan outputs low until stitching, so the port's old net
# and the buffers and tie cells behind it are removed once nothing else
# reads them.
proc move_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && ![llength [$old getBTerms]] &&
         ![llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set drivers [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    odb::dbNet_destroy $old
    set old NULL
    foreach driver $drivers {
      if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} continue
      set input [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
      odb::dbInst_destroy $driver
      if {[llength $input] == 1 && [lindex $input 0] ne "NULL"} {
        set old [lindex $input 0]
      }
    }
  }
}

# Place key of a point along bands that run west to east and back
proc band_key {x y band} {
  set row [expr {int($y / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# Order flops by clock branch, each branch along bands
#
# The flops behind one clock gate, and the free ones, each keep together,
# so that most links join flops of one tree branch and see little skew.
# A link is a QN straight into the next SI, and skew between two branches
# would otherwise take a hold buffer on almost every link. Within a branch
# the order runs along bands, and the branches follow each other in the
# same order by their centres.
#
# The spare flops in the end strips, channels and north strip form one
# tour: up the west end strip, then west to east along the north strip and
# down each channel on the way, and down the east end strip. Ordered by
# bands, their links would cross the partitions, over which the top has
# only M7. The procedure returns the branch order and the tour apart.
proc branch_order {flops band row_bottom west} {
  set branches [dict create]
  set tour {}
  foreach flop $flops {
    lassign $flop x y inst
    if {$y >= $row_bottom} {
      lappend tour [list [expr {round($x / 10.0)}] [expr {$x < $west ? $y : -$y}] $inst]
      continue
    }
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $flop
  }
  set keyed_branches {}
  dict for {net members} $branches {
    set keyed [lmap flop $members {
      lassign $flop x y inst
      list {*}[band_key $x $y $band] $inst
    }]
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / $count}]
    lappend keyed_branches [list {*}[band_key $x $y $band] $ordered]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed_branches]] {
    lappend order {*}[lindex $entry 2]
  }
  set tour [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $tour]] {lindex $entry 2}]
  puts "scan: [dict size $branches] clock branches, [llength $tour] flops beside and above the partitions"
  return [list $order $tour]
}

# Manhattan distance in um between two instances' centres
proc inst_distance {a b} {
  lassign [box_centre_um [$a getBBox]] ax ay
  lassign [box_centre_um [$b getBBox]] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Insert the tour inside one chain
#
# Both ends of the tour lie at the partitions' lower edge, far from the
# scan ports under the core. At a chain's end, its link to the port is
# timed in the functional mode against a share of the core clock's period
# (the tour once ended 420 um from scan_out[15]). Inside a chain, its long
# links are timed only at the shift clock's period. The tour goes where,
# in either direction, it adds least wire, with at least one branch flop
# of the same chain on each side.
proc insert_tour {order tour chains} {
  if {![llength $tour]} {
    return $order
  }
  set count [expr {[llength $order] + [llength $tour]}]
  set length [llength $tour]
  set starts {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend starts $start
    incr start [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  }
  lappend starts $count
  set best {}
  foreach direction {forward reverse} {
    set path [expr {$direction eq "forward" ? $tour : [lreverse $tour]}]
    set first [lindex $path 0]
    set last [lindex $path end]
    for {set chain 0} {$chain < $chains} {incr chain} {
      # The tour takes final places i to i + length - 1, and the branch flops
      # order(i - 1) and order(i) stand on either side of it.
      set low [expr {[lindex $starts $chain] + 1}]
      set high [expr {[lindex $starts [expr {$chain + 1}]] - $length - 1}]
      for {set i $low} {$i <= $high} {incr i} {
        set before [lindex $order [expr {$i - 1}]]
        set after [lindex $order $i]
        set cost [expr {[inst_distance $before $first] + [inst_distance $last $after] - [inst_distance $before $after]}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $i $direction $path]
        }
      }
    }
  }
  if {![llength $best]} {
    stage_fail "the tour of [llength $tour] flops fits inside no chain"
  }
  lassign $best cost i direction path
  puts [format "scan: tour inserted %s at place %d, %.1f um of added links" $direction $i $cost]
  return [concat [lrange $order 0 [expr {$i - 1}]] $path [lrange $order $i end]]
}

# Stitch the top's scan flops into chains
#
# The flops are ordered by clock branch and cut into chains of equal
# length. Every chain stays in one clock domain. SDFH has only an inverted
# output, so each chain inverts at every flop. A spare flop's output gets a
# net of its own.
proc stitch_top_chains {chains limit band} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [flop_clock $inst]
    if {$clock ne "core_clk"} {
      stage_fail "scan flop [$inst getName] is clocked from '$clock', not core_clk"
    }
    lassign [box_centre_um [$inst getBBox]] x y
    lappend flops [list $x $y $inst]
  }
  set count [llength $flops]
  set partitions [lmap inst [block_macros] {expr {[[$inst getMaster] getName] eq "mpa_partition" ? [$inst getBBox] : [continue]}}]
  set row_bottom [tcl::mathfunc::min {*}[lmap box $partitions {ord::dbu_to_microns [$box yMin]}]]
  set west [tcl::mathfunc::min {*}[lmap box $partitions {ord::dbu_to_microns [$box xMin]}]]
  lassign [branch_order $flops $band $row_bottom $west] order tour
  set order [insert_tour $order $tour $chains]
  set start 0
  set longest 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    if {$length > $limit} {
      stage_fail "a chain would hold $length flops, more than $limit"
    }
    set longest [expr {max($longest, $length)}]
    set ordered [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Link scan_in, the flops and scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }
    move_port "scan_out\[$chain\]" $previous
  }
  puts "scan: $count top flops in $chains chains of up to $longest"
  return $count
}

# Centre of a box in um
proc box_centre_um {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Join each partition's chains to their ports
#
# The partition's scan inputs already come from the top's ports. Its scan
# outputs drive nothing until they are moved onto the matching ports.
proc join_partition_chains {first_chain per_partition} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [block_macros] {
    if {![regexp {u_partition(\d+)$} [$inst getName] -> index]} continue
    for {set chain 0} {$chain < $per_partition} {incr chain} {
      set port [expr {$first_chain + $index * $per_partition + $chain}]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
        [$inst findITerm "scan_out\[$chain\]"] connect $net
      }
      move_port "scan_out\[$port\]" $net
      set input [[$block findBTerm "scan_in\[$port\]"] getNet]
      if {[[$inst findITerm "scan_in\[$chain\]"] getNet] ne $input} {
        stage_fail "[$inst getName]/scan_in\[$chain\] is not on scan_in\[$port\]"
      }
      incr joined
    }
  }
  puts "scan: $joined partition chains joined to their ports"
  return $joined
}
