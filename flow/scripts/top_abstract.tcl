# Partition abstract views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views.tcl]
set corner $::env(ABSTRACT_CORNER)
stage_start abstract_$corner
set views $::env(VIEWS_BUILD)
file mkdir $views

# Read one corner's Liberty
#
# Each corner is written in a session of its own: with several corners
# loaded, every view gets the slow corner's clock-to-output.
switch $corner {
  slow {set libs $::env(WC_NLDM_LIB_FILES)}
  fast {set libs $::env(BC_NLDM_LIB_FILES)}
  typical {set libs $::env(TC_NLDM_LIB_FILES)}
  default {stage_fail "unknown corner $corner"}
}
source $::env(PLATFORM_TCL)
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(ABSTRACT_SOURCE)
puts "read $::env(ABSTRACT_SOURCE)"

# Time a database with a clock tree with its clocks propagated
#
# Before the tree, the clock pin's capacitance is that of every register's
# clock pin (1.4 pF for core_clk), which no top tree can drive as it would
# drive the built partition. From the tree on, the view carries the root
# buffer's pin and the tree's insertion delay.
set block [ord::get_db_block]
set clock_sinks [llength [[[$block findBTerm core_clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks < 16}]
puts "clock tree: core_clk port drives $clock_sinks pins, tree [expr {$::clock_tree_built ? {built} : {not built}}]"

# Read the constraints without the inputs' driving cells (views.tcl)
set copy [file join $views mpa_partition_$corner.abstract.sdc]
abstract_constraints $::env(SDC_FILE) $copy
read_constraints $copy
source $::env(SET_RC_TCL)
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Write the views
set_clock_latency -source 0 [all_clocks]
write_views mpa_partition $corner $views $copy
stage_end
