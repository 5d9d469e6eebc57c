# AREA BY KIND
# Placed area of one stage's database by the kind of cell, as the flow's
# steps name them, over the core: flops, logic from synthesis, macros,
# taps, port buffers, the repair buffers of each kind, hold cells, and the
# clock cells that the tree scripts add (clock-gate copies and tree
# buffers, named by those scripts). Fill is left out, as in the
# utilization that the specification defines.
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
proc kind {inst master} {
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {return macro}
  if {[regexp {^(TAP|PHY)} $name]} {return tap}
  if {[regexp {^(SDF|DFF)} $cell]} {return flop}
  if {[regexp {^(input|output)[0-9]} $name]} {return port_buffer}
  if {[regexp {^(load_slew|wire|rebuffer|fanout_tree_|split|max_cap|max_length)} $name -> prefix]} {
    return repair_$prefix
  }
  if {[regexp {^hold} $name]} {return hold}
  if {[regexp {^ICG} $cell]} {return clock_gate}
  if {[regexp {^(clk|clock_|clkbuf)} $name]} {return clock_tree}
  return logic
}
array set count {}
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set k [kind $inst $master]
  if {![info exists count($k)]} {
    set count($k) 0
    set area($k) 0.0
  }
  incr count($k)
  set area($k) [expr {$area($k) + [$master getWidth] * [$master getHeight] / 1e6}]
}
set total 0.0
puts [format "%-24s %8s %10s %7s" kind cells um2 core%]
foreach k [lsort [array names count]] {
  set total [expr {$total + $area($k)}]
  puts [format "%-24s %8d %10.1f %6.2f%%" $k $count($k) $area($k) [expr {100.0 * $area($k) / $core_area}]]
}
puts [format "%-24s %8s %10.1f %6.2f%%" total "" $total [expr {100.0 * $total / $core_area}]]
