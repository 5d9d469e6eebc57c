# EXTRACTION
# The technology LEF gives the cuts no resistance, so the extractor would
# count every via as a short. They take the platform's via values (ohms)
# here and get their own back before the database is written.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set kit_ohms {}
foreach {layer ohms} $cut_ohms {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend kit_ohms $tech_layer [$tech_layer getResistance]
  $tech_layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# The platform has one set of extraction rules, so both corners read the
# same SPEF and differ only in their cells. Nets that the repair makes or
# changes are estimated from placement. With detailed routing as the source
# the resizer looks for global routes that a routed block no longer has
# (RSZ-0074 in repair_design on run 12).
proc read_parasitics {slow fast} {
  read_spef -corner slow $slow
  read_spef -corner fast $fast
  est::set_parasitics_src placement
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::eco_dir/$name.spef
  write_spef $spef
  read_parasitics $spef $spef
}

# TIMING SUMMARY
proc report_state {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco %-16s %-4s setup wns %9.1f tns %11.1f  hold wns %9.1f tns %11.1f ps" \
      $label $corner \
      [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {min(0.0, [sta::worst_slack_scene $scene min]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  set setup_misses [sta::endpoint_violation_count max]
  set hold_misses [sta::endpoint_violation_count min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  # Neither the constraints nor the libraries set a fanout limit, and on
  # run 12's routed database this build's fanout count stopped with signal
  # 11. It is counted only where the SDC sets a limit.
  set fanout 0
  if { $::fanout_limited } {
    set fanout [sta::max_fanout_violation_count]
  }
  puts [format "eco %-16s endpoints setup %d hold %d, pins over slew %d capacitance %d fanout %d" \
    $label $setup_misses $hold_misses $slew $cap $fanout]
  return [expr {$setup_misses + $hold_misses + $slew + $cap + $fanout}]
}

# Master, place and connections of every instance, to find what a repair
# changed.
proc instance_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    set terms {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        lappend terms [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $terms]
  }
  return $state
}

proc destroy_wire {net_name} {
  set net [$::block findNet $net_name]
  if { $net eq "NULL" || [$net isSpecial] } {
    return 0
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# The repair ran before the global router's incremental mode was opened, so
# the router learns of each touched net by one of its pins being connected
# again.
proc mark_for_global_route {net_name} {
  set net [$::block findNet $net_name]
  if { $net eq "NULL" || [$net isSpecial] } {
    return 0
  }
  set iterms [$net getITerms]
  if { [llength $iterms] > 0 } {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    return 1
  }
  set bterms [$net getBTerms]
  if { [llength $bterms] > 0 } {
    set bterm [lindex $bterms 0]
    $bterm disconnect
    $bterm connect $net
    return 1
  }
  return 0
}

# Signal nets of two pins or more that have neither wires nor global-route
# guides: the detailed router would leave them open without a violation. In
# run 25 the second incremental global route, after DRT-1231, left 210 nets
# made by the repair without guides, and the stage stopped on its routed-net
# check after a four-hour route.
proc nets_without_route {} {
  set open {}
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 } {
      lappend open [$net getName]
    }
  }
  return $open
}

# A net that the repair made before the global router's incremental mode
# opened is known to the router without a route, and the router routes a
# marked net again only where a pin left its gcell, so such a net is left
# without guides (251 nets in run 25's placed database, found by
# nets_without_route). Inside the incremental mode the net is made again under
# its own name, which the router routes as a new net.
proc renew_net {net_name} {
  set net [$::block findNet $net_name]
  if { $net eq "NULL" || [$net isSpecial] } {
    return 0
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  $net rename ${net_name}_eco_old
  set fresh [odb::dbNet_create $::block $net_name]
  $fresh setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  return 1
}

# Closes the global router's incremental mode and makes again any net that
# it left without guides, up to twice; the stage stops before detailed
# routing if one is still open.
proc end_global_route {label} {
  global_route -end_incremental
  for {set pass 1} {1} {incr pass} {
    set open [nets_without_route]
    puts "eco $label: [llength $open] nets without wires or guides after global route"
    if { [llength $open] == 0 } {
      return
    }
    if { $pass > 2 } {
      error "eco $label: nets without wires or guides: [lrange $open 0 9]"
    }
    global_route -start_incremental
    foreach name $open {
      renew_net $name
    }
    global_route -end_incremental
  }
}

# PIN ACCESS
# The ECO and mend stages both move a cell aside when the detailed router
# finds one of its pins without an access point (DRT-1231).

# Pins that an earlier detailed route of this placement named in DRT-1231.
proc access_failures {route_log} {
  set log_file [open $route_log]
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log_file]] {
    lappend pins $pin
  }
  close $log_file
  return [lsort -unique $pins]
}

# Moves each cell that owns a pin in the list aside and marks its nets for
# the global router; returns how many moved.
proc move_cells_of {pins} {
  set moved 0
  global_route -start_incremental
  foreach pin $pins {
    set inst [$::block findInst [file dirname $pin]]
    if { $inst eq "NULL" } {
      continue
    }
    incr moved [move_aside $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        destroy_wire [$net getName]
        mark_for_global_route [$net getName]
      }
    }
  }
  end_global_route "access retry"
  check_placement
  return $moved
}

# Moves an instance at least 2 um to the nearest gap of its own row that
# holds it, so that its pins meet the router's worker grid at another place.
proc move_aside {inst} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set x [$box xMin]
  set y [$box yMin]
  set row_box ""
  foreach row [$::block getRows] {
    set candidate [$row getBBox]
    if { [$candidate yMin] == $y && [$candidate xMin] <= $x && [$candidate xMax] >= [$box xMax] } {
      set row_box $candidate
      set site [[$row getSite] getWidth]
      break
    }
  }
  if { $row_box eq "" } {
    return 0
  }
  set reach 20000
  set occupied {}
  foreach other [$::block getInsts] {
    set other_box [$other getBBox]
    if { $other eq $inst || [$other_box yMax] <= $y || [$other_box yMin] >= $y + [$box getDY]
      || [$other_box xMax] < $x - $reach || [$other_box xMin] > $x + $reach } {
      continue
    }
    lappend occupied [list [$other_box xMin] [$other_box xMax]]
  }
  set best ""
  set origin [$row_box xMin]
  set first [expr {$origin + max(0, ($x - $reach - $origin) / $site) * $site}]
  set last [expr {min([$row_box xMax], $x + $reach) - $width}]
  set shortest [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  for {set left $first} {$left <= $last} {incr left $site} {
    if { abs($left - $x) < $shortest || ($best ne "" && abs($left - $x) >= abs($best - $x)) } {
      continue
    }
    set free 1
    foreach interval $occupied {
      if { [lindex $interval 0] < $left + $width && [lindex $interval 1] > $left } {
        set free 0
        break
      }
    }
    if { $free } {
      set best $left
    }
  }
  if { $best eq "" } {
    return 0
  }
  $inst setLocation [expr {$best - $x + [lindex [$inst getLocation] 0]}] [lindex [$inst getLocation] 1]
  puts "eco: [$inst getName] moved by [expr {($best - $x) / double([[ord::get_db_tech] getDbUnitsPerMicron])}] um"
  return 1
}
