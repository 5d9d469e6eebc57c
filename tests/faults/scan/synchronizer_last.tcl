# Moves the first stage of the rx reset synchronizer from its place in a chain
# to the end of chain 0, just before scan_out[0].
read_db $::env(ODB)
set block [ord::get_db_block]

proc scan_input_load {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return $iterm
    }
  }
  return NULL
}

# TAKE THE STAGE OUT
set stage [$block findInst {u_rx_reset.stage1$_DFF_P_}]
set before [[$stage findITerm SI] getNet]
set after [scan_input_load [[$stage findITerm QN] getNet]]
$after disconnect
$after connect $before

# PUT IT LAST IN CHAIN 0
set port [$block findBTerm "scan_out\[0\]"]
set last [$port getNet]
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect $last
$port connect [[$stage findITerm QN] getNet]
write_db $::env(OUT)
