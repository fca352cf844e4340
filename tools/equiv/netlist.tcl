# Netlist copy for the equivalence check

read_db $::env(EQUIV_LAYOUT)
set block [ord::get_db_block]

# Return a port's net
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "equiv netlist: no net on port $name"
  }
  return [$bterm getNet]
}

# Take the lockup latches out of the scan paths
# Stitching puts each chain's lockup latch in front of the first block's scan input, where the RTL
# has the scan input port. The copy gives that pin its port back and drops the latch, so that the
# blocks' scan inputs compare as in the RTL. Shift paths are the scan check's part.
set removed 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      $iterm connect [port_net $block $pin]
      puts "equiv netlist: [[$iterm getInst] getName]/$pin back on port $pin"
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "equiv netlist: $removed lockup latches removed"

# Write the logic without the physical cells
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*} $::env(EQUIV_NETLIST)
