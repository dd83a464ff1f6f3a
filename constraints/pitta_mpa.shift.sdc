# Pitta-MPA scan shift mode

# Clocks
set core_period 10000
set fab_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

# Leave the two asynchronous clocks without clock groups. No signal crosses
# between them, so a group would match no path, and a crossing added by
# mistake then shows up as a failing path instead of being hidden.

# Uncertainty
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold every scan flop in shift.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the top SRAMs by 10%, since their views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Reference for port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fab_reference [at_mean_arrival fab_clk]
set core_budget [expr {0.3 * $core_period}]
set fab_budget [expr {0.3 * $fab_period}]

# Scan chains by clock
# Chains 23:0 are the top's own, and chain 11 of each partition holds its
# pass-through registers on fab_clk.
set fab_chains {}
foreach partition {0 1 2 3} {
    lappend fab_chains [expr {24 + 12 * $partition + 11}]
}
set core_scan_in {}
set core_scan_out {}
set fab_scan_in {}
set fab_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
    if {$chain in $fab_chains} {
        lappend fab_scan_in "scan_in\[$chain\]"
        lappend fab_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}

# Core inputs: command, AXI, links, reset and scan
set core_inputs [get_ports -filter "direction == input" [concat cmd_* axi_* ras*_* vtx*_* core_rst_n scan_en $core_scan_in]]
set_input_delay {*}$core_reference -max $core_budget $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs

# Core outputs
set core_outputs [get_ports -filter "direction == output" [concat cmd_* axi_* ras*_* vtx*_* $core_scan_out]]
set_output_delay {*}$core_reference -max $core_budget $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Fabric inputs and outputs: pass-through bus, reset and scan
set fab_inputs [get_ports [concat {fab_in[*]} fab_rst_n $fab_scan_in]]
set fab_outputs [get_ports [concat {fab_out[*]} $fab_scan_out]]
set_input_delay {*}$fab_reference -max $fab_budget $fab_inputs
set_input_delay {*}$fab_reference -min 0 $fab_inputs
set_output_delay {*}$fab_reference -max $fab_budget $fab_outputs
set_output_delay {*}$fab_reference -min 0 $fab_outputs
