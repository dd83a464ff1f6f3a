# Partition abstract views from the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] views.tcl]
set corner $::env(ABSTRACT_CORNER)
stage_start abstract_$corner
set views $::env(VIEWS_BUILD)
file mkdir $views

# Read one corner only
#
# With several corners loaded, every view gets the slow corner's
# clock-to-output, which would hide hold misses at the top.
set ::env(CORNERS) $corner
read_corner_stage final.odb

# Read the constraints without the inputs' driving cells (views.tcl)
set copy [file join $views mpa_partition_$corner.abstract.sdc]
abstract_constraints $::env(SDC_FILE) $copy
set ::clock_tree_built 1
read_constraints $copy
read_spef [level_path final.spef]
write_views $::env(DESIGN_NAME) $corner $views $copy
stage_end
