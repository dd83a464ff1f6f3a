# Abstract view helpers

# Input transitions at which each input's check values are timed, in ps
#
# The views' check values are tables over the transition at the input pin,
# and each input pin carries the last index as its max_transition, the
# kit's own default_max_transition, so that the next level's repair and
# sign-off see a slow edge into the block instead of a value taken at one
# driver's edge.
set ::view_input_transitions {5 20 50 100 200 320}

# Copy the constraints without the inputs' driving cell
#
# write_timing_model counts a clock port's driving cell into every arc
# (about 25 ps on ASAP7), which would hide hold misses at the next level up.
# A data input's checks are timed below at set transitions from an arrival
# of 0 at the pin, so its driving cell, whose delay would also be counted
# into the check, is left out too.
proc abstract_constraints {sdc_file copy} {
  set sdc [read_file $sdc_file]
  if {![regsub -all {\n(set_driving_cell[^\n]*\[all_inputs\])} $sdc \
      "\n# Left out of the abstract views' constraints: \\1" sdc]} {
    stage_fail "$sdc_file sets no driving cell on \[all_inputs\]"
  }
  set stream [open $copy w]
  puts -nonewline $stream $sdc
  close $stream
}

# Slack in ps of the worst path that report_checks finds for the options
proc path_slack {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format end -digits 6
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      return $slack
    }
  }
  return ""
}

# Time the input pins' setup and hold values, with the derates, as tables
#
# write_timing_model leaves the derates out, and the next level derates the
# view's delays but not its check values. A hold check at an input spans the
# block's clock tree and a data path, so it read about 12 ps easier at the
# top than in flat timing. Its values are also scalars taken at the driving
# cell's edge: run 037's top drove a configuration pin over a long wire,
# and the pin's first buffer took 618 ps that neither the top's repair nor
# its sign-off saw. Each input's check is timed again here with the
# derates, from an input delay of 0 on its related clock, at each of
# view_input_transitions, and written over the model's scalars as a table
# indexed by the constrained pin's transition.
proc derate_input_checks {lib sdc} {
  read_constraints $sdc
  set_clock_uncertainty 0 [all_clocks]
  set text [read_file $lib]
  set pattern {pin\("([^"]+)"\) \{\s*direction : input;[^\}]*?timing\(\) \{\s*related_pin : "([^"]+)";}
  set matches [regexp -all -inline -indices $pattern $text]
  if {![llength $matches]} {
    stage_fail "[file tail $lib] has no input pin with a check"
  }
  set ports {}
  foreach {match pin_range clock_range} $matches {
    set pin [string range $text {*}$pin_range]
    set clock [string range $text {*}$clock_range]
    set_input_delay 0 -clock $clock [get_ports $pin]
    lappend ports [get_ports $pin]
  }

  # Time every check at each transition
  set values [dict create]
  foreach transition $::view_input_transitions {
    set_input_transition $transition $ports
    foreach {match pin_range clock_range} $matches {
      set pin [string range $text {*}$pin_range]
      set clock [string range $text {*}$clock_range]
      set period [get_property [get_clocks $clock] period]
      foreach type {hold_rising setup_rising} delay {min max} {
        foreach edge {rise fall} {
          set slack [path_slack -${edge}_from [get_ports $pin] -path_delay $delay]
          if {$slack eq ""} {
            stage_fail "no $delay path from $edge edge at input $pin, which the view checks"
          }
          set value [expr {$type eq "hold_rising" ? -$slack : $period - $slack}]
          dict lappend values "$pin $type $edge" [format %.5f $value]
        }
      }
    }
  }

  # Write the tables over the scalars
  set checks 0
  set result ""
  set position 0
  foreach {match pin_range clock_range} $matches {
    set pin [string range $text {*}$pin_range]
    set end [string first "\n    pin(" $text [lindex $match 1]]
    if {$end < 0} {
      set end [string length $text]
    }
    set block [string range $text [lindex $match 0] [expr {$end - 1}]]
    if {![regsub {direction : input;} $block \
        "direction : input;\n      max_transition : [lindex $::view_input_transitions end];" block]} {
      stage_fail "no direction at input $pin"
    }
    foreach type {hold_rising setup_rising} {
      set tables ""
      foreach edge {rise fall} {
        append tables "${edge}_constraint(input_transition) \{\n"
        append tables "          values(\"[join [dict get $values "$pin $type $edge"] {, }]\");\n        \}\n        "
        incr checks
      }
      set scalars [format {(timing_type : %s;\s*)rise_constraint\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*} $type]
      if {![regsub $scalars $block "\\1[string trimright $tables]\n      " block]} {
        stage_fail "no scalar $type values at input $pin"
      }
    }
    append result [string range $text $position [expr {[lindex $match 0] - 1}]] $block
    set position $end
  }
  append result [string range $text $position end]

  # Add the table's template after the model's own
  set template "  lu_table_template(input_transition) \{\n    variable_1 : constrained_pin_transition;\n"
  append template "    index_1(\"[join $::view_input_transitions {, }]\");\n  \}\n"
  set first [string first "  lu_table_template(" $result]
  if {$first < 0} {
    stage_fail "[file tail $lib] has no table template"
  }
  set result [string range $result 0 [expr {$first - 1}]]$template[string range $result $first end]
  set stream [open $lib w]
  puts -nonewline $stream $result
  close $stream
  puts "[file tail $lib]: $checks input check tables timed with the derates at\
    [llength $::view_input_transitions] transitions"
}

# Write each clock's mean register latency into the view's comment
#
# The view gives a clock pin's earliest and latest register arrival as
# min_clock_tree_path and max_clock_tree_path. The next level balances the
# pin against its own registers' mean, for which the middle of the two is
# off by the shape of the spread: run 031's partition registers come
# 260.4 ps after its core_clk pin on average at the slow corner, against a
# middle of 271.1 ps. The mean, as sign-off's mean_clock_arrival takes it over the
# block's registers, goes into the library's comment, where the top's
# clock steps read it. It is 0 before the block's tree is built. In the
# top's own views the partitions' registers, timed there by their views,
# are not in the mean.
proc note_mean_latency {lib} {
  set means {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lappend means [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
  }
  set text [read_file $lib]
  set note "mean register clock latency from the clock pin: [join $means {, }]"
  if {![regsub {\n  comment\s*: "[^"]*";} $text "\n  comment : \"$note\";" text]} {
    stage_fail "[file tail $lib] has no library comment"
  }
  set stream [open $lib w]
  puts -nonewline $stream $text
  close $stream
  puts "[file tail $lib]: $note"
}

# Write one corner's timing view, and the LEF with the slow one
#
# Derates and uncertainty are left out of the model, since the next level
# applies its own to the block's arcs as to any cell. The check values at
# the inputs are then timed again with the derates.
proc write_views {design corner views sdc} {
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  set lib [file join $views ${design}_$corner.lib]
  write_timing_model -library_name ${design}_$corner -cell_name $design $lib
  derate_input_checks $lib $sdc
  note_mean_latency $lib
  puts "wrote $lib"
  if {$corner eq "slow"} {
    set lef [file join $views $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    puts "wrote $lef"
  }
}
