if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL: no readable database in ODB"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 28.0}]
set utilization_limit [expr {[info exists ::env(UTILIZATION_LIMIT_PCT)] ? $::env(UTILIZATION_LIMIT_PCT) : 56.0}]
set failed {}

proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# CELL CLASSES
# Fill and decap are both CORE SPACER in the kit's LEF, taps are CORE
# WELLTAP. Macros are no standard cells.
set counts [dict create logic 0 tap 0 spacer 0 macro 0]
set flavours [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + [um2 $master]}]
  } elseif {$type eq "CORE_SPACER"} {
    dict incr counts spacer
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts tap
    set cell_area [expr {$cell_area + [um2 $master]}]
  } else {
    dict incr counts logic
    set cell_area [expr {$cell_area + [um2 $master]}]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr flavours $flavour
  }
}
if {[dict get $counts logic] == 0} {
  puts "FAIL: the database holds no standard cells"
  exit 1
}

# SLVT SHARE
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / [dict get $counts logic]}]
puts [format "standard cells %d, of them %s" [dict get $counts logic] \
  [join [lmap {flavour count} [lsort -stride 2 $flavours] {format "%s %d" $flavour $count}] ", "]]
puts [format "left out: %d fill and decap (CORE SPACER), %d taps, %d macros" \
  [dict get $counts spacer] [dict get $counts tap] [dict get $counts macro]]
set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share: %.2f%% SLVT (%d cells), at most %.1f%%" $verdict $share $slvt $slvt_limit]
if {$verdict eq "FAIL"} {
  lappend failed slvt_share
}

# UTILIZATION
# Standard cells and taps plus macros over the core area, fill and decap
# left out. 56% is the top of the specification's range, so it is a ceiling.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set verdict [expr {$utilization <= $utilization_limit ? "PASS" : "FAIL"}]
puts [format "%s utilization: %.2f%% against %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  $verdict $utilization $utilization_limit $cell_area $macro_area $core_area]
if {$verdict eq "FAIL"} {
  lappend failed utilization
}

if {[llength $failed]} {
  puts "FAIL: [join $failed {, }]"
  exit 1
}
puts "PASS"
