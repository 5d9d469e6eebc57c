# CORNERS AND CONSTRAINTS
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set mode $::env(MODE)
# Clocks propagate, and port delays count from the mean clock arrival at the
# registers, as in sign-off and the flow's steps after the tree.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
# A clock gate whose test input is held high passes no clock edge in this
# timer, which would leave every gated register untimed in shift (as in
# flow/timing.tcl).
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
}
# The wires come from the routed layout's extraction. This stage never extracts,
# since extract_parasitics drops the router's patch wires and this database
# is written.
read_spef -corner slow $::env(SPEF_SS)
read_spef -corner fast $::env(SPEF_FF)
# As sign-off times: on-chip variation with the constraints' derates, and
# clock-gating, recovery and removal checks.
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1

set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
set block [ord::get_db_block]
set db [ord::get_db]
set swap_log [open $::env(VT_LOG) a]

# TWINS
# The other flavour of a cell, where the design's libraries have it with the
# same size and pin shapes; "" otherwise.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

array set twin_cache {}
proc twin {master_name flavour} {
  set key $master_name/$flavour
  if { [info exists ::twin_cache($key)] } {
    return $::twin_cache($key)
  }
  set result ""
  if { [regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base own] && $own ne $flavour } {
    set other ${base}_ASAP7_75t_$flavour
    set master [$::db findMaster $master_name]
    set target [$::db findMaster $other]
    if { $target ne "NULL" && [get_lib_cells -quiet */$other] ne ""
         && [$master getWidth] == [$target getWidth] && [$master getHeight] == [$target getHeight]
         && [pin_shapes $master] eq [pin_shapes $target] } {
      set result $other
    }
  }
  set ::twin_cache($key) $result
  return $result
}

# Cells that a swap may touch: logic and repair buffers. Registers, clock
# gates and the clock tree keep their cells, and so do hold cells, whose
# delay is their purpose.
proc swappable {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set name [$master getName]
  set inst_name [get_full_name $inst]
  if { [$master isSequential] || [$master isBlock] || [string match HB* $name]
       || [string match ICG* $name] || [string match clock_* $inst_name]
       || [string match scan_clk_* $inst_name] || [$db_inst isDoNotTouch] } {
    return 0
  }
  return 1
}

proc master_of {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] getName]
}

set swaps [dict create]
proc swap {inst flavour reason} {
  set from [master_of $inst]
  set to [twin $from $flavour]
  if { $to eq "" } {
    return 0
  }
  replace_cell $inst [lindex [get_lib_cells */$to] 0]
  set inst_name [get_full_name $inst]
  puts $::swap_log "$::mode $reason $inst_name $from $to"
  if { $reason eq "undo" } {
    dict unset ::swaps $inst_name
  } else {
    dict set ::swaps $inst_name [list $from $to $reason]
  }
  return 1
}

proc output_pin {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    return $pin
  }
  return ""
}

# Cells driving the data pins of the given paths.
proc path_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [$pin instance]
      dict set cells [get_full_name $inst] $inst
    }
  }
  return [dict values $cells]
}

# The worst slack of each kind is read from the worst path, since the
# scene-wide worst slack read stale values right after replace_cell here.
proc worst {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0]
  if { $path eq "" } {
    return "none"
  }
  return [format %.1f [get_property $path slack]]
}

proc state {label} {
  puts [format "vt %-7s %-12s worst setup %s ps, hold %s ps; endpoints setup %d hold %d, pins over slew %d capacitance %d" \
    $::mode $label [worst max] [worst min] [sta::endpoint_violation_count max] \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

proc ends {kind margin} {
  return [find_timing_paths -path_delay $kind -slack_max $margin \
    -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
}

state before

# SETUP
# Every low-threshold cell on a path within the setup margin takes its
# super-low twin, unless the hold slack through it is thin; a pass's swaps
# on paths that then miss hold go back.
if { $mode in {func capture} } {
  for {set pass 1} {$pass <= 6} {incr pass} {
    set cells [path_cells [ends max $setup_margin]]
    set done {}
    foreach inst $cells {
      if { ![swappable $inst] || [dict exists $swaps [get_full_name $inst]] } {
        continue
      }
      set pin [output_pin $inst]
      if { $pin eq "" || [get_property $pin slack_min] < $hold_margin + 15 } {
        continue
      }
      if { [swap $inst SL setup] } {
        lappend done [get_full_name $inst]
      }
    }
    puts "vt $mode setup pass $pass: [llength $cells] cells on paths within $setup_margin ps, [llength $done] swapped"
    if { [llength $done] == 0 } {
      break
    }
    set undone 0
    foreach inst [path_cells [ends min $hold_margin]] {
      if { [get_full_name $inst] in $done } {
        swap $inst L undo
        incr undone
      }
    }
    if { $undone > 0 } {
      puts "vt $mode setup pass $pass: $undone swaps undone for hold"
    }
  }
  # Ends still within the margin: each cell of the worst path, hold cells
  # and the launching and capturing flops too, is tried in its super-low
  # flavour and kept where the end's setup slack rises and the hold slack
  # through the cell stays above the hold margin.
  set kept 0
  set trials {}
  foreach path [ends max $setup_margin] {
    set end [get_property $path endpoint]
    set cells [path_cells [list $path]]
    if { ![$end is_top_level_port] } {
      lappend cells [$end instance]
    }
    lappend trials $end $cells
  }
  foreach {end cells} $trials {
    foreach inst $cells {
      set db_inst [sta::sta_to_db_inst $inst]
      set master [$db_inst getMaster]
      set inst_name [get_full_name $inst]
      set flop [regexp {^(SDF|DFF)} [$master getName]]
      if { ([$master isSequential] && !$flop) || [$master isBlock] || [string match ICG* [$master getName]]
           || [string match clock_* $inst_name] || [string match scan_clk_* $inst_name]
           || [$db_inst isDoNotTouch] || [twin [$master getName] SL] eq "" } {
        continue
      }
      set before [get_property $end slack_max]
      if { $before >= $setup_margin } {
        break
      }
      set from [$master getName]
      set end_hold [get_property $end slack_min]
      swap $inst SL trial
      set after [get_property $end slack_max]
      set pin [output_pin $inst]
      if { $after > $before && ($pin eq "" || [get_property $pin slack_min] >= $hold_margin)
           && [get_property $end slack_min] >= min($end_hold, $hold_margin) } {
        incr kept
        puts "vt $mode setup trial: $inst_name $from to SL, [get_full_name $end] $before to $after ps"
      } else {
        swap $inst L undo
      }
    }
  }
  puts "vt $mode setup trials: [expr {[llength $trials] / 2}] ends within $setup_margin ps, $kept swaps kept"
  state "after setup"
}

# SLEW
# The driver of a net over the slew limit takes its super-low twin, whose
# drive is stronger; nets driven from a port, or by a cell without a twin,
# stay.
proc slew_pins {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

if { $mode eq "func" } {
  for {set pass 1} {$pass <= 2} {incr pass} {
    set drivers [dict create]
    set pins [slew_pins]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if { ![$driver is_top_level_port] } {
          set inst [$driver instance]
          dict set drivers [get_full_name $inst] $inst
        }
      }
    }
    set done 0
    foreach inst [dict values $drivers] {
      if { ![swappable $inst] || [dict exists $swaps [get_full_name $inst]] } {
        continue
      }
      if { [get_property [output_pin $inst] slack_min] < $hold_margin + 15 } {
        continue
      }
      incr done [swap $inst SL slew]
    }
    puts "vt $mode slew pass $pass: [llength $pins] pins over the limit on [dict size $drivers] driving cells, $done swapped"
    if { $done == 0 } {
      break
    }
  }
  state "after slew"
}

# HOLD
# A cell on a path that misses the hold margin is tried in its other
# flavour, the capturing register too, and kept where the end's hold slack
# rises and the setup slack through it stays within the setup margin.
set hold_paths [ends min 0]
if { [llength $hold_paths] > 0 } {
  set trials {}
  foreach path $hold_paths {
    set end [get_property $path endpoint]
    set cells [path_cells [list $path]]
    lappend cells [$end instance]
    lappend trials $end $cells
  }
  set kept 0
  foreach {end cells} $trials {
    foreach inst $cells {
      set inst_name [get_full_name $inst]
      if { [string match clock_* $inst_name] } {
        continue
      }
      set from [master_of $inst]
      set flavour [expr {[string match *_SL $from] ? "L" : "SL"}]
      if { [twin $from $flavour] eq "" } {
        continue
      }
      set before [get_property $end slack_min]
      if { $before >= 0 } {
        break
      }
      set pin [output_pin $inst]
      set through [expr {$pin eq "" ? 0 : [get_property $pin slack_min]}]
      swap $inst $flavour hold
      set after [get_property $end slack_min]
      if { $after > $before && ($pin eq ""
           || ([get_property $pin slack_max] >= $setup_margin
               && [get_property $pin slack_min] >= min($through, $hold_margin))) } {
        incr kept
        puts "vt $mode hold: $inst_name $from to $flavour, [get_full_name $end] $before to $after ps"
      } else {
        swap $inst [expr {$flavour eq "L" ? "SL" : "L"}] undo
      }
    }
  }
  puts "vt $mode hold: [expr {[llength $trials] / 2}] ends below 0 ps, $kept swaps kept"
  state "after hold"
}

# The worst ends left, for the log.
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

set counts [dict create]
dict for {name entry} $swaps {
  dict incr counts [lindex $entry 2]
}
puts "vt $mode swaps: $counts"
close $swap_log
write_db $::env(OUT_ODB)
