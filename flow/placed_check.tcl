# CONSTRAINED ENDPOINTS
# Every register input and output port must be timed against a clock. Scan
# inputs that no chain reaches yet are left out.
set loose {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    if {[string match */SI $name] && [[get_pins $name] net] eq "NULL"} continue
    lappend loose $name
  }
}
if {[llength $loose]} {
  utl::error FLW 906 "[llength $loose] unconstrained endpoints after global placement:\n[join [lrange $loose 0 9] \n]"
}

# MACROS
# Each macro stays where the floorplan put it: inside the core, on the
# manufacturing grid, unrotated and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [ord::microns_to_dbu 0.001]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "$name is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[llength $faults]} {
  utl::error FLW 905 "illegal macros:\n[join $faults \n]"
}
