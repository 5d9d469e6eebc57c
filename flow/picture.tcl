read_db $::env(ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] units.tcl]
set label [unit_labels $block counts]

proc microns {box} {
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [format %.3f [ord::dbu_to_microns $value]]
  }
  return $corners
}

set out [open $::env(BOXES) w]
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# CELL CLASSES
# Clock tree cells and the cells that repair inserted are drawn as classes
# of their own, whatever unit they serve. Tie cells stay with their unit.
set controllers {u_occ_rx u_occ_core u_cfg_clock_ctrl u_rx_reset u_core_reset u_cfg_reset}
dict for {inst unit} $label {
  set master [$inst getMaster]
  set box [microns [$inst getBBox]]
  if {[$master isBlock]} {
    puts $out "macro [$master getName] [$inst getName] $box"
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {$unit in $controllers} {
    set class controllers
  } elseif {$drives_clock} {
    set class clock_tree
  } elseif {[$inst getSourceType] eq "TIMING" && ![string match TIE* [$master getName]]} {
    set class repair
  } else {
    set class [regsub {^u_} $unit {}]
  }
  puts $out "cell $class $box"
}
close $out
