if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL: no readable database in ODB"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] units.tcl]
set label [unit_labels $block counts]

# TAPS
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# SIZES PER UNIT
set sizes [dict create]
set macros [dict create]
dict for {inst unit} $label {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros $unit
    continue
  }
  set name [$master getName]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![dict exists $sizes $unit]} {
    dict set sizes $unit [dict create cells 0 flops 0 buffers 0 area 0.0]
  }
  dict with sizes $unit {
    incr cells
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
      incr flops
    }
    if {[string match BUF* $name]} {
      incr buffers
    }
    set area [expr {$area + $cell_area}]
  }
}
if {[dict size $sizes] == 0} {
  puts "FAIL: the database holds no standard cells"
  exit 1
}

# TABLE
set row "%-18s %9s %8s %8s %12s %7s"
puts [format $row unit cells flops buffers "area (um2)" macros]
set total [dict create cells 0 flops 0 buffers 0 area 0.0 macros 0]
foreach unit [lsort [dict keys $sizes]] {
  set size [dict get $sizes $unit]
  set count [expr {[dict exists $macros $unit] ? [dict get $macros $unit] : 0}]
  puts [format $row $unit [dict get $size cells] [dict get $size flops] [dict get $size buffers] \
    [format %.1f [dict get $size area]] $count]
  foreach key {cells flops buffers area} {
    dict set total $key [expr {[dict get $total $key] + [dict get $size $key]}]
  }
  dict incr total macros $count
}
puts [format $row total [dict get $total cells] [dict get $total flops] [dict get $total buffers] \
  [format %.1f [dict get $total area]] [dict get $total macros]]
if {$taps} {
  puts [format $row "taps, not in total" $taps 0 0 [format %.1f $tap_area] 0]
}
puts [format "by name %d, by loads %d, by drivers %d, left at the top %d" \
  $counts(name) $counts(sinks) $counts(drivers) $counts(top)]
