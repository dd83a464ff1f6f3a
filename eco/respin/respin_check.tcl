# Respin routing check with every net regular

source [file join [file dirname [info script]] ../../flow/scripts/common.tcl]
stage_start respin_check
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def [level_path spliced.def]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "read [level_path spliced.def]"

# Find the boxes around the touched nets
#
# The held routing session sees every other net as special wiring, and its
# router then skips some rules against it (corner spacing on M3 was missed).
# Here every net is regular again, so the router's checker applies them all.
# A whole-block check takes tens of GB, so only each touched net's pins are
# checked, with a margin of 2 um for wires that leave their box.
set margin [expr {2 * $units}]
set touched [dict create]
foreach name [split [string trim [read_file [level_path touched_nets.txt]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stage_fail "touched net $name is not in [level_path spliced.def]"
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  dict set touched $name [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# Check each box and keep the markers on a touched net
#
# Markers between two other nets are the base's own and are left alone.
set report [level_path reports/respin_check.box.rpt]
set markers [dict create]
set other_markers 0
dict for {name box} $touched {
  drt::check_drc -box $box -output_file $report -marker_name respin_check
  set kind ""
  set sources {}
  foreach line [split [read_file $report] "\n"] {
    if {[regexp {violation type: (.*)} $line -> kind]} {
      continue
    }
    if {[regexp {srcs: (.*)} $line -> text]} {
      set sources [lmap {match net} [regexp -all -inline {net:(\S+)} $text] {string map {\\ {}} $net}]
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      continue
    }
    set on_touched [lmap source $sources {expr {[dict exists $touched $source] ? $source : [continue]}}]
    set key [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]]
    if {[llength $on_touched]} {
      dict set markers $key "$kind: [join $sources { and }]"
    } else {
      incr other_markers
    }
  }
}

# List the markers for the next routing round
set output [open [level_path respin_markers.txt] w]
dict for {key text} $markers {
  puts $output "$key $text"
  puts "check: $text at [format {%.3f %.3f} [expr {[lindex $key 1] / double($units)}] [expr {[lindex $key 2] / double($units)}]] um on [lindex $key 0]"
}
close $output
puts "check: [dict size $markers] markers on touched nets, $other_markers between other nets in the checked boxes"
stage_end
