# MACRO CLOCK PINS
set block [ord::get_db_block]
set leaves_of_net [dict create]
foreach {name registers} $::macro_clock_registers {
  set leaves {}
  foreach register $registers {
    set leaf [[[$block findInst $register] findITerm CLK] getNet]
    dict set leaves [$leaf getName] $leaf
  }
  dict set leaves_of_net $name [dict values $leaves]
}
foreach entry $::macro_clock_pins {
  lassign $entry macro pin original
  set iterm [[$block findInst $macro] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e12
  foreach leaf [dict get $leaves_of_net $original] {
    set driver ""
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  $iterm connect $nearest
  puts [format "%s/%s hung on %s, driver %.1f um away" $macro $pin [$nearest getName] \
    [ord::dbu_to_microns $best]]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, so
# the SDC is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# CFG TREE LATENCY
# cfg_clk and core_clk are timed as related clocks, but the tree builder
# balances each clock alone, and the small cfg_clk tree comes out far ahead
# of the core tree. Buffers at its root bring its mean latency at the slow
# corner up to the core tree's.
set target [mean_clock_arrival core_clk slow]
set start [mean_clock_arrival cfg_clk slow]
proc delay_cfg_tree {count} {
  for {set index 0} {$index < $count} {incr index} {
    set name cfg_tree_delay_$::cfg_tree_delays
    insert_buffer -net [get_nets cfg_tree_clk] -buffer_cell BUFx2_ASAP7_75t_SL \
      -buffer_name $name -net_name ${name}_net
    incr ::cfg_tree_delays
  }
  estimate_parasitics -placement
}
set ::cfg_tree_delays 0
if {$start < $target - 15} {
  delay_cfg_tree 1
  set step [expr {max(5.0, [mean_clock_arrival cfg_clk slow] - $start)}]
  delay_cfg_tree [expr {min(40, int(($target - [mean_clock_arrival cfg_clk slow]) / $step))}]
}
set added $::cfg_tree_delays
puts [format "cfg_clk tree: %d delay buffers, mean latency %.1f ps against core_clk %.1f ps" \
  $added [mean_clock_arrival cfg_clk slow] $target]
write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# TIMING REPAIR
# Setup and hold repair can be left out of a trial pass while the RTL still
# misses the period by far, since they then run for hours on the same paths.
if {$::env(CTS_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
if {$::env(CTS_HOLD_REPAIR)} {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
