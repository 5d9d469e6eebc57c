if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL: no readable database in ODB"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc unit_of {name} {
  if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

# NAMED CELLS
# Flattening keeps the hierarchical names of registers, macros and most
# wires, but ABC names its gates by number. A gate takes the unit of the
# net it drives when that net has a hierarchical name.
set label [dict create]
set unnamed {}
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set unit [unit_of [[$iterm getNet] getName]]
        if {$unit ne ""} break
      }
    }
  }
  if {$unit ne ""} {
    dict set label $inst $unit
  } else {
    lappend unnamed $inst
  }
}

# FAN-OUT AND FAN-IN OF UNNAMED GATES
set sinks [dict create]
set drivers [dict create]
foreach inst $unnamed {
  set outs {}
  set ins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend outs $peer
      } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend ins $peer
      }
    }
  }
  dict set sinks $inst $outs
  dict set drivers $inst $ins
}

# PROPAGATION
# An unnamed gate joins the unit that most of its labelled loads belong to,
# nearest loads first, so logic is counted with the registers it feeds.
# Gates that drive only ports take the unit of their drivers instead.
proc majority {insts} {
  global label
  set votes [dict create]
  foreach inst $insts {
    if {[dict exists $label $inst]} {
      dict incr votes [dict get $label $inst]
    }
  }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $votes]] {
    if {[dict get $votes $unit] > $most} {
      set best $unit
      set most [dict get $votes $unit]
    }
  }
  return $best
}

set by_name [dict size $label]
foreach direction {sinks drivers} {
  set before [dict size $label]
  while {[llength $unnamed]} {
    set found [dict create]
    set left {}
    foreach inst $unnamed {
      set unit [majority [dict get [set $direction] $inst]]
      if {$unit ne ""} {
        dict set found $inst $unit
      } else {
        lappend left $inst
      }
    }
    if {[dict size $found] == 0} break
    set label [dict merge $label $found]
    set unnamed $left
  }
  set by_$direction [expr {[dict size $label] - $before}]
}
foreach inst $unnamed {
  dict set label $inst top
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
  $by_name $by_sinks $by_drivers [llength $unnamed]]
