# SUPPLY CHECK
# The flow stops on any cell or macro whose supply pin is left off its net,
# and on a grid that is not in one piece.
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose} {
  utl::error FLW 903 "$loose supply pins are not on their net"
}

# Cells that placement will still move are left out.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt]} {
    utl::error FLW 904 "the $net grid is not in one piece"
  }
}
