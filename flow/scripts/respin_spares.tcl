# Respin spares of the partition

# Find the configuration port registers
#
# They are the scan flops that take cfg_word from its port, through the port
# buffers. Synthesis keeps only the bits that the logic reads.
set config_registers {}
foreach bterm [$block getBTerms] {
  if {![string match "cfg_word*" [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]]} {
        lappend config_registers [$iterm getInst]
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}
if {![llength $config_registers]} {
  stage_fail "no register takes cfg_word from its port"
}
puts "configuration registers: [join [lmap inst $config_registers {$inst getName}] {, }]"

# Add the spare configuration bit's port buffer and hold buffers
#
# The path from cfg_word[0] to its register holds a port buffer and three
# hold buffers, so a new configuration bit needs as many. The trial respin
# took them from the nearest grid groups.
insert_spares_beside spare_config $config_registers {SDFHx1 INVx2 NAND2x2 NOR2x2 TIELOx1 BUFx4 BUFx2 BUFx2 BUFx2} \
  core_clk [$scan_enable_net getName] $flavour

# Find the keep-all register
#
# Synthesis names a register after a wire that it drives, so the RTL's
# keep_all_q comes out as keep_all.
set keep_all {}
foreach inst [$block getInsts] {
  if {[string match "*keep_all*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend keep_all $inst
  }
}
if {[llength $keep_all] != 1} {
  stage_fail "expected one keep-all register, found [llength $keep_all]"
}
puts "keep-all register: [[lindex $keep_all 0] getName]"
insert_spares_beside spare_keep_all $keep_all {SDFHx1 INVx2 NAND2x2 NOR2x2 TIELOx1} \
  core_clk [$scan_enable_net getName] $flavour

# Check the kept credit threshold compare
#
# Its threshold input must stay on tie cells for the respin to rewire.
set threshold_cells {}
foreach inst [$block getInsts] {
  if {[string match "*u_credit_threshold/*" [$inst getName]]} {
    lappend threshold_cells $inst
  }
}
set tied 0
foreach inst $threshold_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        incr tied
      }
    }
  }
}
if {![llength $threshold_cells] || !$tied} {
  stage_fail "the credit threshold instance u_credit_threshold or its tied input is gone"
}
puts "credit threshold: [llength $threshold_cells] cells, $tied inputs on tie cells"
