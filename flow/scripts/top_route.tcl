# Top detailed route and fill

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
stage_start route
read_top_stage 7_global_route.odb
read_built_constraints
set_wires
if {![grt::have_routes]} {
  stage_fail "7_global_route.odb holds no global route"
}

# Route in detail up to M7
#
# The router takes its layers from set_routing_layers, and reaches the
# cells' M1 pins from M2. Runs 033, 034 and 038 were down to 7 markers or
# fewer by the 20th iteration, so each pass stops at its 40th, and the
# nets of markers left are routed again (below).
set route_iterations 40
set route_retries 2
detailed_route -droute_end_iter $route_iterations -verbose 1 \
  -output_drc [level_path reports/route.drc.rpt] -drc_report_iter_step 10
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# Route the nets of the last markers again
#
# In run 038 the router held one M3 spacing marker between a net and VSS
# among the AXI read pins from its 37th iteration to its 44th, at about
# 5 minutes an iteration, without clearing it. While markers are left,
# the wires of their signal nets are removed and those nets routed again
# from their guides, with every other wire kept, route_retries times at
# most.
proc marker_nets {report} {
  if {![file exists $report]} {
    stage_fail "no marker report $report"
  }
  set names {}
  foreach line [split [read_file $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}
set block [ord::get_db_block]
for {set retry 1} {$violations > 0 && $retry <= $route_retries} {incr retry} {
  set report [level_path reports/[expr {$retry == 1 ? "route.drc.rpt" : "route_retry_[expr {$retry - 1}].drc.rpt"}]]
  set names [marker_nets $report]
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\[ \\[ \] \\]} $name]]
    }
    if {$net eq "NULL"} {
      stage_fail "$report names net $name, which the database does not hold"
    }
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "route: retry $retry, wires of $removed nets removed: [join $names {, }]"
  if {!$removed} break
  detailed_route -droute_end_iter $route_iterations -verbose 1 \
    -output_drc [level_path reports/route_retry_$retry.drc.rpt]
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after retry $retry"
}
if {$violations > 0} {
  write_stage 8_route_violations.odb
  stage_fail "$violations routing violations left after detailed routing, database in [level_path 8_route_violations.odb]"
}

# Save the routed database ahead of fill
#
# A failure in fill or its placement check would otherwise lose the routes.
write_stage 8_0_routed.odb

# Check antennas
check_antennas -report_file [level_path reports/route.antennas.txt]

# Fill the rows
#
# The fill has no decap, since decap cells placed after routing can break
# spacing to the routed wires.
#
# The detailed placer fills each threshold voltage's rows with fillers of its
# own implant, so every flavour in use needs its fillers.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  foreach cell $::env(ROUTED_FILL_CELLS) {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
if {[catch {check_placement -verbose} result]} {
  stage_fail "check_placement after fill: $result"
}
global_connect
check_supplies 0

write_stage 8_route.odb
stage_end
