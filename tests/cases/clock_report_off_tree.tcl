# A copy of the clock-tree database with one host write register taken off its leaf and clocked straight from
# the clk port, about one insertion delay early, so the clock report must fail on host_wr_in.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set port_net [[$block findBTerm host_wr_valid] getNet]
set moved NULL
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq "NULL"} {
  foreach iterm [$port_net getITerms] {
    set buffer_out [[$iterm getInst] findITerm Y]
    if {$buffer_out eq "NULL" || [$buffer_out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$buffer_out getNet] getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        set moved [$load getInst]
      }
    }
  }
}
if {$moved eq "NULL"} {
  error "no register found behind host_wr_valid"
}
set clock_pin [$moved findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
puts "[$moved getName] clocked from the clk port"
write_db $::env(BAD_CLOCK_DB)
