# Flat timing across the hierarchy

fconfigure stdout -buffering line

# Read the arguments
#
# sta and openroad pass no arguments to a script, so they come in the
# environment: FLAT_TIMING="MODE CORNER [--no-spef] [--views]". With
# --views the partitions are timed by their abstract views, as the top's
# sign-off times them, so that the two can be set side by side link by link.
proc usage {} {
  puts "usage: FLAT_TIMING=\"MODE CORNER \[--no-spef\] \[--views\]\" sta -no_splash -threads 2 -exit scripts/flat_timing.tcl"
  puts "  MODE is func or shift, CORNER slow or fast"
  puts "  --views times the partitions by their Liberty views (FLAT_PARTITION_VIEW, default build/views/mpa_partition_CORNER.lib)"
  puts "  FLAT_TOP_NETLIST, FLAT_PARTITION_NETLIST, FLAT_TOP_SPEF and FLAT_PARTITION_SPEF override the inputs,"
  puts "  where the word CORNER in a SPEF path stands for the corner"
  puts "FLAT TIMING FAIL: no mode and corner given"
  exit 1
}

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

set words [expr {[info exists ::env(FLAT_TIMING)] ? $::env(FLAT_TIMING) : ""}]
set spef_wanted 1
set views 0
set positional {}
foreach word $words {
  if {$word eq "--no-spef"} {
    set spef_wanted 0
  } elseif {$word eq "--views"} {
    set views 1
  } elseif {[string match -* $word]} {
    usage
  } else {
    lappend positional $word
  }
}
if {[llength $positional] != 2} {
  usage
}
lassign $positional mode corner
if {$mode ni {func shift} || $corner ni {slow fast}} {
  usage
}
set caller [pwd]
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set work build/scancheck/flat_timing
if {[info exists ::env(FLAT_TIMING_WORK)]} {
  set work [file join $caller $::env(FLAT_TIMING_WORK)]
}
puts "flat timing: mode $mode, corner $corner, in $root"

# Name the inputs, a given path from the caller's folder and a default from the project's
proc input {variable default} {
  set path $default
  if {[info exists ::env($variable)]} {
    set path [file join $::caller $::env($variable)]
  }
  return [string map [list CORNER $::corner] $path]
}
set top_netlist [input FLAT_TOP_NETLIST build/pitta_mpa/final.v]
set partition_netlist [input FLAT_PARTITION_NETLIST build/mpa_partition/final.v]
set top_spef [input FLAT_TOP_SPEF build/pitta_mpa/final.spef]
set partition_spef [input FLAT_PARTITION_SPEF build/mpa_partition/final.spef]
set partition_view [input FLAT_PARTITION_VIEW build/views/mpa_partition_CORNER.lib]
if {$views} {
  set partition_netlist $partition_view
}
set sdc constraints/pitta_mpa.$mode.sdc
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}

# List the kit's Liberty for the corner, and the SRAMs' typical views
set kit_corner [dict get {slow SS fast FF} $corner]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set liberty_folder $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT RVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $liberty_folder/asap7sc7p5t_${part}_${flavour}_${kit_corner}_nldm_$date
  }
}
foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  lappend libraries $liberty_folder/$sram.lib
}

# Check that every input exists
set missing {}
foreach file [concat $libraries [list $top_netlist $partition_netlist $sdc /opt/signoff/sdc.tcl]] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {$spef_wanted} {
  foreach file [expr {$views ? [list $top_spef] : [list $top_spef $partition_spef]}] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

# Mend the clock gate's view
#
# A clock gate held open by its test enable passes no rising edge in
# OpenSTA, because the condition on its falling-only arc disables the
# default arc. The condition is removed in a copy, so that the registers
# behind the gates stay timed in shift mode.
file mkdir $work/liberty_$corner
set mended {}
foreach library $libraries {
  if {![string match *_SEQ_* $library]} {
    lappend mended $library
    continue
  }
  set stream [open $library r]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    fail "no clock gate arc to mend in $library"
  }
  set copy $work/liberty_$corner/[file tail $library]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  lappend mended $copy
}

# Read the views and link the top flat
suppress_msg 1212
foreach library $mended {
  read_liberty $library
}
puts "flat timing: read [llength $mended] Liberty files at the $corner corner ($kit_corner)"
if {$views} {
  read_liberty $partition_view
} else {
  read_verilog $partition_netlist
}
read_verilog $top_netlist
if {[catch {link_design pitta_mpa} result]} {
  fail "link_design: $result"
}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {![llength $instance]} {
    fail "the top has no instance $partition"
  }
  if {[get_property $instance ref_name] ne "mpa_partition" || [get_property $instance is_hierarchical] == $views} {
    fail "$partition is not linked to the partition's [expr {$views ? {view} : {netlist}}]"
  }
}
puts "flat timing: linked pitta_mpa from $top_netlist with [llength $partitions] copies of $partition_netlist,\
  [llength [get_cells -hierarchical *]] instances"

# Read the parasitics
#
# A SPEF of a flat layout may name its divider '|', since a slash is part
# of a name there. The reader takes the divider from each file and gets
# the slash back afterwards.
proc read_parasitics {file path} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  sta::set_path_divider $divider
  if {$path eq ""} {
    set failed [catch {read_spef $file} result]
  } else {
    set failed [catch {read_spef -path $path $file} result]
  }
  sta::set_path_divider /
  if {$failed} {
    fail "read_spef $path $file: $result"
  }
}
if {$spef_wanted} {
  read_parasitics $top_spef ""
  if {!$views} {
    foreach partition $partitions {
      read_parasitics $partition_spef $partition
    }
  }
  puts "flat timing: read $top_spef[expr {$views ? {} : ", and $partition_spef for each partition"}]"

  # Check that every driver with a load has parasitics
  #
  # Extraction writes no net for an open output, such as a spare gate's or
  # an unused SRAM bit's, so those drivers are left out of the count. The
  # report lists unannotated drivers first, then partially annotated ones
  # with their loads.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
      -> unannotated drivers partial]} {
    fail "could not read the parasitic annotation report"
  }
  set loaded {}
  foreach name [split [string trim $drivers] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  puts "flat timing: $unannotated drivers without parasitics, [llength $loaded] of them with a load,\
    $partial partially annotated"
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers with a load have no parasitics, the first [lindex $loaded 0]"
  }
  if {$partial} {
    fail "$partial drivers have loads without parasitics"
  }
} else {
  puts "flat timing: NO SPEF, wires are left out (--no-spef)"
}

# Read the constraints
#
# With parasitics the layout is taken as final, so the clocks propagate.
# The smoke test without them keeps ideal clocks.
if {$spef_wanted} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} result]} {
  fail "read_sdc $sdc: $result"
}
puts "flat timing: read $sdc, clocks [expr {$spef_wanted ? {propagated} : {ideal}}]"

# Check that every endpoint is timed
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set untimed 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained -> untimed
if {$untimed} {
  puts $unconstrained
  fail "$untimed endpoints are not timed in mode $mode"
}
puts "flat timing: every endpoint is timed"

# Report the worst paths
#
# find_timing_paths frees the paths of its previous call, so each search
# keeps only the slack and the endpoint pin.
proc worst {side through} {
  set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $through]} {
    lappend options -through $through
  }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [sta::time_sta_ui [$path slack]] [$path pin]]
}

proc slack_text {worst} {
  if {![llength $worst]} {
    return "none"
  }
  return [format %.1f [lindex $worst 0]]
}

proc failing {worst} {
  return [expr {[llength $worst] && [lindex $worst 0] < 0}]
}

# Count the failing endpoints of the paths through some pins
proc failing_endpoints {side through} {
  set paths [find_timing_paths -path_delay $side -through $through -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints {}
  foreach path $paths {
    dict set endpoints [get_full_name [$path pin]] 1
  }
  return [dict size $endpoints]
}

set boundary {}
foreach partition $partitions {
  foreach pattern {fill_* cfg_*} {
    lappend boundary {*}[get_pins $partition/$pattern]
  }
}
puts "flat timing: [llength $boundary] partition boundary pins (fill_*, cfg_*)"

set failures 0
set rows {}
foreach {side check} {max setup min hold} {
  puts "flat timing: $check paths"
  set all_worst [worst $side {}]
  set boundary_worst [worst $side $boundary]
  set all_failing [sta::endpoint_violation_count $side]
  set boundary_failing [failing_endpoints $side $boundary]
  lappend rows [list $check all [slack_text $all_worst] $all_failing]
  lappend rows [list $check boundary [slack_text $boundary_worst] $boundary_failing]
  incr failures $all_failing

  # Show each failing worst path
  if {[failing $all_worst]} {
    puts "flat timing: worst $check path"
    report_checks -path_delay $side -to [lindex $all_worst 1] -format full_clock_expanded -digits 1
  }
  if {[failing $boundary_worst]} {
    puts "flat timing: worst $check path on the partition boundary"
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -digits 1
  }
}

# Worst path of each link across the partitions' edges
#
# Flat, a path crosses the partition's hierarchical pin. Through a view, the
# path ends at an input pin's check or starts at an output pin's arc.
# A path's pins come last first, so its start is the last.
proc link_worst {side pins} {
  set worst {}
  foreach direction {input output} {
    set edge [lmap pin $pins {expr {[get_property $pin direction] eq $direction ? $pin : [continue]}}]
    if {![llength $edge]} continue
    set option [expr {!$::views ? "-through" : $direction eq "input" ? "-to" : "-from"}]
    set paths [find_timing_paths -path_delay $side $option $edge -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path pin]] [get_full_name [lindex [[$path path] pins] end]]]
    }
  }
  return $worst
}
set links {fill {fill_* cfg_*} raster ras_* vertex vtx_* pass-through {fab_in* fab_out*} reset {core_rst_n fab_rst_n}}
set link_rows {}
foreach {link patterns} $links {
  set pins {}
  foreach partition $partitions {
    foreach pattern $patterns {
      lappend pins {*}[get_pins $partition/$pattern]
    }
  }
  foreach {side check} {max setup min hold} {
    set worst [link_worst $side $pins]
    lappend link_rows [list $link $check {*}[expr {[llength $worst] ? $worst : {none - -}}]]
  }
}
puts ""
puts "flat timing: worst path of each link, partitions timed by their [expr {$views ? {views} : {netlists}}]"
puts [format "%-13s %-6s %10s  %s" link check "slack (ps)" "from -> to"]
foreach row $link_rows {
  lassign $row link check slack to from
  puts [format "%-13s %-6s %10s  %s -> %s" $link $check [expr {[string is double $slack] ? [format %.1f $slack] : $slack}] $from $to]
}

# Print the table
puts ""
puts [format "%-6s %-9s %12s %17s" check paths "worst (ps)" "failing endpoints"]
foreach row $rows {
  puts [format "%-6s %-9s %12s %17d" {*}$row]
}
puts ""

# Give the verdict
if {$views} {
  puts "FLAT TIMING VIEWS: mode $mode, corner $corner, partitions timed by their views, so not the flat result"
  exit 0
}
if {!$spef_wanted} {
  puts "FLAT TIMING SMOKE: mode $mode, corner $corner, without SPEF and with ideal clocks, so not a sign-off result"
  exit 0
}
if {$failures} {
  fail "mode $mode, corner $corner, $failures endpoints fail"
}
puts "FLAT TIMING PASS: mode $mode, corner $corner"
exit 0
