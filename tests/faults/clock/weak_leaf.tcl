read_db $::env(ODB)

# FIRST LEAF BUFFER OF THE RX TREE
set block [ord::get_db_block]
set leaf NULL
set front [list [[[$block findInst u_occ_rx.u_clock_out] findITerm Y] getNet]]
while {[llength $front] && $leaf eq "NULL"} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      foreach load [[$output getNet] getITerms] {
        if {[string match *DF* [[[$load getInst] getMaster] getName]]} {
          set leaf $inst
        }
      }
      lappend next [$output getNet]
    }
  }
  set front $next
}
if {$leaf eq "NULL"} {
  puts "no leaf buffer found"
  exit 1
}
puts "[$leaf getName] [[$leaf getMaster] getName] becomes HB1xp67_ASAP7_75t_L"
$leaf swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
write_db $::env(FAULT_ODB)
