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

# Write one corner's timing view, and the LEF with the slow one
#
# Derates and uncertainty are left out, since the next level applies its
# own to the block's arcs as to any cell.
proc write_views {design corner views} {
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  set lib [file join $views ${design}_$corner.lib]
  write_timing_model -library_name ${design}_$corner -cell_name $design $lib
  puts "wrote $lib"
  if {$corner eq "slow"} {
    set lef [file join $views $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    puts "wrote $lef"
  }
}
