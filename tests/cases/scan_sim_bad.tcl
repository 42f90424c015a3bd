# Bad scan chains for the scan shift simulation
#
# SWAP_ODB: the last flops of chains 2 and 5 trade scan inputs, so each chain
# ends at the other's scan_out. CLOCK_ODB: the last flop of chain 7 is moved
# onto the clock net of the last flop of chain 0, which leaves the chains
# whole but shifts chain 7 on the wrong clock.

read_db $::env(ODB)
set block [ord::get_db_block]

# Flop driving a chain's scan_out gate, through buffers
proc last_flop { chain } {
  set block [ord::get_db_block]
  set gate [$block findInst scan_out_gate_$chain]
  if { $gate eq "NULL" } {
    error "scan_out_gate_$chain is missing"
  }
  set net [[$gate findITerm A] getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set inst "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
      }
    }
    if { $inst eq "NULL" } {
      break
    }
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no flop found behind scan_out_gate_$chain"
}

# Scan inputs swapped
set first [last_flop 2]
set second [last_flop 5]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
write_db $::env(SWAP_ODB)
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $first_net
[$second findITerm SI] connect $second_net

# Chain 7 flop on core_clk
set moved [last_flop 7]
set core_clock_net [[[last_flop 0] findITerm CLK] getNet]
[$moved findITerm CLK] disconnect
[$moved findITerm CLK] connect $core_clock_net
write_db $::env(CLOCK_ODB)
