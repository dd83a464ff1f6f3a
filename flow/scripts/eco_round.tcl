# Shared step of the routed repair rounds

# End a routed repair round early when it has nothing to repair
#
# With setup and hold met at every corner on the extracted parasitics and no
# slew, capacitance or fanout violation, the round copies its input's
# database and parasitics to its output unchanged, so that a clean database
# is not routed again.
proc pass_clean_round {input output electrical} {
  foreach corner $::env(CORNERS) {
    if {[worst_slack -corner $corner -max] < 0 || [worst_slack -corner $corner -min] < 0} {
      return
    }
  }
  if {$electrical} {
    return
  }
  puts "route_eco: $input is clean on its extracted parasitics, written unchanged as $output"
  file copy -force [level_path $input.odb] [level_path $output.odb]
  file copy -force [level_path $input.spef] [level_path $output.spef]
  stage_end
  exit 0
}
