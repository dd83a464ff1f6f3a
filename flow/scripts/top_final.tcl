# Top final database, GDS, netlist and parasitics

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
source [file join [file dirname [info script]] ../../scripts/clock_report.tcl]
source [file join [file dirname [info script]] extraction.tcl]
stage_start final
read_top_stage 8_5_port_skew.odb
read_constraints $::env(SDC_FILE)
set_wires
global_connect

# Write the database, DEF and netlist
#
# They are written before extraction, which drops the router's patches.
write_stage final.odb
write_def [level_path final.def]
write_verilog [level_path final.v] -remove_cells [physical_only_masters]
puts "wrote [level_path final.def] and [level_path final.v]"

# Stream the GDS
#
# The KLayout technology names its LEF files relative to the DEF's folder,
# so it is written beside the DEF. The partition's own GDS is merged in,
# and the SRAMs, which have no layout, stay empty cells (GDS_ALLOW_EMPTY).
if {![file exists $::env(PARTITION_GDS)]} {
  stage_fail "missing partition layout $::env(PARTITION_GDS)"
}
set lyt [level_path klayout.lyt]
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) $::env(PARTITION_LEF) \
  --reference-dir $::env(LEVEL_BUILD)
set stream_log [level_path reports/final.stream.log]
file mkdir [file dirname $stream_log]
set layouts [concat $::env(GDS_FILES) $::env(PARTITION_GDS)]
if {[catch {exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=[level_path final.def] \
      -rd in_files=$layouts -rd seal_file= -rd out_file=[level_path final.gds] \
      -rd tech_file=$lyt -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py >& $stream_log} result]} {
  puts [read_file $stream_log]
  stage_fail "GDS streaming failed: $result"
}
puts "wrote [level_path final.gds] with $::env(PARTITION_GDS)"

# Extract the parasitics
#
# ASAP7 has one set of extraction rules, so each corner reads the same SPEF.
extract_to_spef [level_path final.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [level_path final.spef]
}
puts "wrote [level_path final.spef]"

# Read the constraints again with the clocks propagated
#
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen as the constraints are read, so the parasitics come first.
read_built_constraints

# Report the routed top
#
# Each partition pin's latency is reported against its target, from the
# partition's insertion delay in the views that the top was built with.
report_corner_slack final
report_stage_timing final
report_clock_tree final
set partitions [lsort [lmap inst [block_macros] {
  expr {[[$inst getMaster] getName] eq "mpa_partition" ? [$inst getName] : [continue]}
}]]
set views [dict create slow $::env(PARTITION_SLOW_LIB) fast $::env(PARTITION_FAST_LIB)]
foreach clock {core_clk fab_clk} {
  set insertion [dict map {corner view} $views {view_insertion $view $clock}]
  report_partition_clocks $clock $insertion $partitions final
}
check_electrical final
set cells [standard_cells]
puts [format "cells: %d, %.1f um2" [llength $cells] [instance_area $cells]]
stage_end
