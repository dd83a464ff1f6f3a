# Partition timing, functional mode
# ASAP7 Liberty counts in ps and fF, so every figure here is in ps and fF.

# Clocks
create_clock -name core_clk -period 943.3 [get_ports core_clk]
create_clock -name fab_clk -period 833.3 [get_ports fab_clk]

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

# Mode
# Hold scan_en low so that every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM by 10% because its Liberty has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Interface budgets
#
# Every port is registered inside the partition, so each budget below is the
# part of the cycle that the outside takes, counted from the mean clock
# arrival at the partition's registers.
#
# The fill inputs come from the output registers of the partition's fill
# buffer at the top, and cfg_word from the partition's own copy of the
# configuration register, both placed under the south pins. Their
# clock-to-output time at the slow corner, the short hop and the latency
# mismatch that the top's tree leaves take about 150 ps, and 300 ps is
# reserved. In the other direction, fill_ready ends at the same fill
# buffer's output registers and clock gate, and fill_release at the
# partition's context counter, each one gate or two behind the pin, so they
# get 300 ps as well.
# The partition keeps more than 600 ps for a buffer and its port register.
#
# The raster and vertex-launch ports meet the top's north ports, whose
# external delay is 471 ps, through a buffer, the AND gate that closes the
# link during a core reset and about 3 um of wire (about 30 ps), and up to
# 30 ps of latency mismatch, so they get 540 ps each way.
#
# The pass-through bus links partition to partition across a 6 um channel,
# where the output delay of one partition and the input delay of the next
# must add up to at least the period plus uncertainty (858.3 ps). Each side
# takes 430 ps, which also covers the 292 ps outside the die edges plus the
# end strip's buffer and wire. The partition keeps about 380 ps each way for
# the wire between its edges and the register column near its centre.
#
# The resets come from the top's reset bridges, which stand in the south
# strip up to about 150 um away, so they get 400 ps (core) and 350 ps
# (fabric). Scan ports get 30% of their clock's period. Chain 11 is the
# fabric chain, and chains 0 to 10 are core chains.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Fill link and configuration word
set fill_inputs [get_ports {fill_valid fill_data[*] fill_type[*] fill_last fill_error cfg_word[*]}]
set_input_delay {*}$core_outside -max 300 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set fill_outputs [get_ports {fill_ready fill_release}]
set_output_delay {*}$core_outside -max 300 $fill_outputs
set_output_delay {*}$core_outside -min 0 $fill_outputs

# Raster link
set_input_delay {*}$core_outside -max 540 [get_ports {ras_credit[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ras_credit[*]}]
set raster_outputs [get_ports {ras_valid[*] ras_tri0[*] ras_tri1[*] ras_last}]
set_output_delay {*}$core_outside -max 540 $raster_outputs
set_output_delay {*}$core_outside -min 0 $raster_outputs

# Vertex-launch link
#
# vtx_ready loads every register of the vertex port (about 50 enables), and
# the top, which derates the view's setup value and adds its own buffer and
# wire, missed 33 ps on it with 540 ps outside (run 024). It gets 600 ps,
# which leaves the partition 315 ps for its enable tree.
set_input_delay {*}$core_outside -max 600 [get_ports vtx_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vtx_ready]
set vertex_outputs [get_ports {vtx_valid vtx_data[*] vtx_count[*] vtx_last vtx_meshlet_id[*] vtx_draw_id[*]}]
set_output_delay {*}$core_outside -max 540 $vertex_outputs
set_output_delay {*}$core_outside -min 0 $vertex_outputs

# Pass-through bus
set_input_delay {*}$fab_outside -max 430 [get_ports {fab_in[*]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {fab_in[*]}]
set_output_delay {*}$fab_outside -max 430 [get_ports {fab_out[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {fab_out[*]}]

# Resets
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside -max 350 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]

# Scan
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 283 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 283 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max 250 [get_ports {scan_in[11]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fab_outside -max 250 [get_ports {scan_out[11]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[11]}]
