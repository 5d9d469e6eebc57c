# CLOCK CONTROLLERS
# Each controller goes beside its clock input and is built of SLVT cells,
# so that the path from the pin to the root of its tree is short and fast.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 3.0]
set step [ord::microns_to_dbu 1.0]

foreach {controller port} {u_occ_rx rx_clk u_occ_core core_clk u_cfg_clock_ctrl cfg_clk} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset))}]
  set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset))}]

  set sign_x [expr {2 * $x < [$core xMin] + [$core xMax] ? 1 : -1}]
  set sign_y [expr {2 * $y < [$core yMin] + [$core yMax] ? 1 : -1}]

  set count 0
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match "$controller.*" [$inst getName]]} continue
    set master [$inst getMaster]
    set fast [$db findMaster [regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL]]
    if {$fast ne "NULL" && $fast ne $master} {
      $inst swapMaster $fast
      incr swapped
    }
    $inst setLocation [expr {$x + $sign_x * ($count % 4) * $step}] \
      [expr {$y + $sign_y * ($count / 4) * $step}]
    $inst setPlacementStatus PLACED
    incr count
  }
  if {$count == 0} {
    utl::error FLW 907 "no cells found for the clock controller $controller"
  }
  puts "$controller: $count cells beside $port, $swapped made SLVT"
}
