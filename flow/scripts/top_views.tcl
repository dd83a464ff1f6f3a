# Top abstract views from the routed database

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] views.tcl]
set corner $::env(ABSTRACT_CORNER)
stage_start views_$corner
set views $::env(VIEWS_BUILD)
file mkdir $views

# Read one corner only
#
# With several corners loaded, every view gets the slow corner's
# clock-to-output, which would hide hold misses at the chip level.
source $::env(PLATFORM_TCL)
set kit [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
set partition_lib [file join $::env(PARTITION_VIEWS) mpa_partition_$corner.lib]
define_corners $corner
foreach lib [concat $::env($kit) $::env(ADDITIONAL_LIBS) $partition_lib] {
  if {![file exists $lib]} {
    stage_fail "missing view $lib"
  }
  read_liberty -corner $corner $lib
}
read_db [level_path final.odb]

# Read the constraints without the inputs' driving cells (views.tcl)
set copy [file join $views pitta_mpa_$corner.abstract.sdc]
abstract_constraints $::env(SDC_FILE) $copy
set ::clock_tree_built 1
read_constraints $copy
read_spef [level_path final.spef]
write_views $::env(DESIGN_NAME) $corner $views $copy
stage_end
