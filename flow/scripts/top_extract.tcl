# Parasitics of the routed top

source [file join [file dirname [info script]] top_setup.tcl]
set input $::env(EXTRACT_INPUT)
stage_start extract
read_top_stage $input.odb

# Extract in a session of its own
#
# Extraction drops the router's patches from the database, so the repair
# that follows reads the parasitics from this file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [level_path $input.spef]
puts "wrote [level_path $input.spef]"
stage_end
