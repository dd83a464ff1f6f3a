# Abstract view helpers

# Copy the constraints without the clock ports' driving cell
#
# write_timing_model counts a clock port's driving cell into every arc
# (about 25 ps on ASAP7), which would hide hold misses at the next level up.
# Every other input keeps its driver.
proc abstract_constraints {sdc_file copy} {
  set sdc [read_file $sdc_file]
  if {![regsub -all {(set_driving_cell[^\n]*)\[all_inputs\]} $sdc {\1[all_inputs -no_clocks]} sdc]} {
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

# Put the derates into the input pins' setup and hold values
#
# write_timing_model leaves the derates out, and the next level derates the
# view's delays but not its check values. A hold check at an input spans the
# block's clock tree and a data path, so it read about 12 ps easier at the
# top than in flat timing. Each input's check is timed again here with the
# derates, from an input delay of 0 on its related clock, and written over
# the model's value.
proc derate_input_checks {lib sdc} {
  read_constraints $sdc
  set_clock_uncertainty 0 [all_clocks]
  set text [read_file $lib]
  set pattern {pin\("([^"]+)"\) \{\s*direction : input;[^\}]*?timing\(\) \{\s*related_pin : "([^"]+)";}
  set checks 0
  set result ""
  set position 0
  foreach {match pin_range clock_range} [regexp -all -inline -indices $pattern $text] {
    set pin [string range $text {*}$pin_range]
    set clock [string range $text {*}$clock_range]
    set_input_delay 0 -clock $clock [get_ports $pin]
    set period [get_property [get_clocks $clock] period]
    set end [string first "\n    pin(" $text [lindex $match 1]]
    if {$end < 0} {
      set end [string length $text]
    }
    set block [string range $text [lindex $match 0] [expr {$end - 1}]]
    foreach type {hold_rising setup_rising} delay {min max} {
      foreach edge {rise fall} {
        set slack [path_slack -${edge}_from [get_ports $pin] -path_delay $delay]
        if {$slack eq ""} {
          stage_fail "no $delay path from $edge edge at input $pin, which the view checks"
        }
        set value [expr {$type eq "hold_rising" ? -$slack : $period - $slack}]
        set block_pattern [dict get {
          rise {(timing_type : %s;\s*rise_constraint\(scalar\) \{\s*values\(")(-?[0-9.]+)}
          fall {(timing_type : %s;\s*rise_constraint\(scalar\) \{[^\}]*\}\s*fall_constraint\(scalar\) \{\s*values\(")(-?[0-9.]+)}
        } $edge]
        if {![regsub [format $block_pattern $type] $block "\\1[format %.5f $value]" block]} {
          stage_fail "no scalar $type $edge value at input $pin"
        }
        incr checks
      }
    }
    append result [string range $text $position [expr {[lindex $match 0] - 1}]] $block
    set position $end
  }
  append result [string range $text $position end]
  set stream [open $lib w]
  puts -nonewline $stream $result
  close $stream
  puts "[file tail $lib]: $checks input check values timed with the derates"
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
  puts "wrote $lib"
  if {$corner eq "slow"} {
    set lef [file join $views $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    puts "wrote $lef"
  }
}
