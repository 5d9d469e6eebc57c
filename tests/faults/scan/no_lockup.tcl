# Removes the lockup latch of chain 1, so that the chain passes from rx_clk to
# core_clk flop to flop. Shift in zero-delay simulation still works, and only
# the chain rules of the floorplan check see it.
read_db $::env(ODB)
set block [ord::get_db_block]

set lockup [$block findInst scan_lockup_1]
set input [[$lockup findITerm D] getNet]
set output [[$lockup findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $lockup} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $lockup
odb::dbNet_destroy $output
write_db $::env(OUT)
