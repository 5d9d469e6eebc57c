proc unit_of {name} {
  if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

proc majority {label insts} {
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

# Returns the unit of every cell but taps and spacers, as a dictionary from
# instance to unit, and sets counts(name), counts(sinks), counts(drivers)
# and counts(top) in the caller to the cells labelled by each step.
proc unit_labels {block countsVar} {
  upvar $countsVar counts

  # NAMED CELLS
  # Flattening keeps the hierarchical names of registers, macros and most
  # wires, but ABC names its gates by number. A gate takes the unit of the
  # net it drives when that net has a hierarchical name.
  set label [dict create]
  set unnamed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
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
  set counts(name) [dict size $label]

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
  foreach direction {sinks drivers} {
    set before [dict size $label]
    while {[llength $unnamed]} {
      set found [dict create]
      set left {}
      foreach inst $unnamed {
        set unit [majority $label [dict get [set $direction] $inst]]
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
    set counts($direction) [expr {[dict size $label] - $before}]
  }
  foreach inst $unnamed {
    dict set label $inst top
  }
  set counts(top) [llength $unnamed]
  return $label
}
