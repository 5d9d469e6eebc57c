# CORNERS AND CONSTRAINTS
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
# ECO_RESUME names a placed database that an earlier run of this stage wrote
# before its detailed route (ECO_DIR/roundN_placed.odb): the first round then
# starts at the detailed route, on that database.
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) ne ""}]
# ECO_ROUTED names a routed database that an earlier run of this stage wrote
# right after its detailed route (ECO_DIR/roundN_routed.odb, with the
# router's violation report roundN_drc.rpt beside it): the first round then
# takes it up at the fill.
set taken [expr {[info exists ::env(ECO_ROUTED)] && $::env(ECO_ROUTED) ne ""}]
if { $resume && $taken } {
  error "eco: ECO_RESUME and ECO_ROUTED exclude each other"
}
if { $resume } {
  read_db $::env(ECO_RESUME)
} elseif { $taken } {
  read_db $::env(ECO_ROUTED)
} else {
  read_db $::env(ODB)
}
read_sdc $::env(SDC)
set sdc_file [open $::env(SDC)]
set fanout_limited [regexp {set_max_fanout} [read $sdc_file]]
close $sdc_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
# Hold cells, as in the repair after the tree
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]

# Routing layers and adjustments, as for the flow's global route
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
# The final extraction of an earlier run would stand for this one's.
file delete -force $eco_dir/final.spef

# Extraction, parasitics, timing summary and net edits, shared with the mend stage
source [file join [file dirname [info script]] route_edit.tcl]

# ROUNDS
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : ""}]
set added 0
set resized 0
set removed 0
set hold_inserted 0
set router_violations 0
set routed 0
set result_db ""

for {set round 1} {$round <= $rounds} {incr round} {
  set resumed [expr {$resume && $round == 1}]
  set taken_up [expr {$taken && $round == 1}]
  if { $taken_up } {
    puts "eco round 1: taken up from $::env(ECO_ROUTED) after its detailed route"
  } elseif { $resumed } {
    puts "eco round 1: resumed from $::env(ECO_RESUME) at the detailed route"
    set open [nets_without_route]
    puts "eco round 1: [llength $open] nets without wires or guides in the placed database"
    if { [llength $open] > 0 } {
      global_route -start_incremental
      foreach name $open {
        renew_net $name
      }
      end_global_route "round 1 resumed"
    }
  } else {
    # Parasitics of the routed wires
    if { $round == 1 && [info exists ::env(SPEF_SS)] && $::env(SPEF_SS) ne "" } {
      read_parasitics $::env(SPEF_SS) $::env(SPEF_FF)
    } else {
      extract round$round
    }
    set routed 0
    set misses [report_state "before round $round"]
    if { $misses == 0 } {
      puts "eco round $round: nothing to repair"
      break
    }

    remove_fillers
    set before [instance_state]

    # Test-enable trees, as in the tree stage since its enable-tree step: a
    # layout whose tree was built before that step has scan-enable nets of up
    # to 222 loads at up to 2.12 ns of slew (run 26), which repair_design
    # leaves alone. On a later layout no net is over the limit and nothing
    # is inserted.
    set enable_tree_prefix eco${round}_enable
    source [file join [file dirname [info script]] enable_trees.tcl]

    # Slew, capacitance and fanout
    repair_design -verbose

    # Setup and hold
    if { $setup_passes eq "" } {
      repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
    } elseif { $setup_passes > 0 } {
      repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
        -max_passes $setup_passes -verbose
    }
    set hold_args [list -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose]
    if { [info exists ::env(ECO_HOLD_BUFFER_PERCENT)] } {
      # A capped repair stops with RSZ-0060 at its cap and keeps what it has
      # inserted.
      lappend hold_args -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
      if { [catch { repair_timing {*}$hold_args } message] } {
        if { ![string match *RSZ-0060* $message] } {
          error $message
        }
        puts "eco round $round: hold repair stopped at its cap ($message)"
      }
    } else {
      repair_timing {*}$hold_args
    }

    # Hold cells where repair gave up
    # repair_timing can leave a few hold endpoints in every round (RSZ-0064).
    # Each gets one HB4 in front of it, where its setup slack (in ps, as the
    # SDC) can take the cell's delay at SS, up to about 60 ps loaded.
    set hold_pins {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 \
      -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
      lappend hold_pins [get_full_name [$end pin]]
    }
    # Path ends die with the next timing update, so setup slack is read only
    # once every name is in hand.
    set mended {}
    foreach name [lsort -unique $hold_pins] {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        set pin [get_ports $name]
      }
      if { [get_property $pin slack_max] >= 60 } {
        dict set mended $name $pin
      }
    }
    dict for {name pin} $mended {
      insert_buffer -buffer_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0] -load_pins $pin \
        -buffer_name eco${round}_hold -net_name eco${round}_hold_net
    }
    incr hold_inserted [dict size $mended]
    puts "eco round $round: [dict size $mended] hold cells at [llength [lsort -unique $hold_pins]] leftover endpoints"

    # The global router follows the netlist only from here: with it open
    # during the repair, a buffer that the repair removed again joined a net
    # that had no global route yet (GRT-0703 on run 24's routed database).
    global_route -start_incremental

    # LEGALIZE NEW AND RESIZED CELLS
    # Every other cell is LOCKED around the placer, so that only new and
    # resized cells move, and PLACED again after it.
    set after [instance_state]
    set movable {}
    dict for {name entry} $after {
      if { ![dict exists $before $name] } {
        incr added
        dict set movable $name 1
      } elseif { [lindex [dict get $before $name] 0] ne [lindex $entry 0] } {
        incr resized
        dict set movable $name 1
      }
    }
    dict for {name entry} $before {
      if { ![dict exists $after $name] } {
        incr removed
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if { ![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # NETS TO ROUTE AGAIN
    # A net is routed again when any instance on it was added, removed,
    # resized, moved or connected differently.
    set after [instance_state]
    set touched {}
    dict for {name entry} $after {
      if { [dict exists $before $name] && [dict get $before $name] eq $entry } {
        continue
      }
      foreach {term net} [lindex $entry 3] {
        dict set touched $net 1
      }
      if { [dict exists $before $name] } {
        foreach {term net} [lindex [dict get $before $name] 3] {
          dict set touched $net 1
        }
      }
    }
    dict for {name entry} $before {
      if { ![dict exists $after $name] } {
        foreach {term net} [lindex $entry 3] {
          dict set touched $net 1
        }
      }
    }
    set destroyed 0
    set marked 0
    foreach net [dict keys $touched] {
      incr destroyed [destroy_wire $net]
      incr marked [mark_for_global_route $net]
    }
    puts "eco round $round: $marked nets marked for global routing"
    puts "eco round $round: [dict size $touched] nets touched, $destroyed wires destroyed"

    end_global_route "round $round"
  }

  if { $taken_up } {
    # The violation report that the router wrote beside the database.
    set drc_report [regsub {_routed\.odb$} $::env(ECO_ROUTED) _drc.rpt]
    if { $drc_report eq $::env(ECO_ROUTED) || ![file exists $drc_report] } {
      error "eco: no router violation report beside $::env(ECO_ROUTED)"
    }
    set report_file [open $drc_report]
    set router_violations [regexp -all {violation type:} [read $report_file]]
    close $report_file
    puts "eco round 1: $router_violations router violations in $drc_report"
  } else {
    # DETAILED ROUTE
    # The placed database is kept, so that a failed route can be taken up
    # again without the repair.
    set drc_report $eco_dir/round${round}_drc.rpt
    set route_args [list -output_drc $drc_report -verbose 1 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
    if { $resumed } {
      # Cells whose pins the earlier route of this placement could not reach
      # move before the route, as after a failed attempt below.
      set pins {}
      foreach route_log [glob -nocomplain $eco_dir/round1_route*.log] {
        lappend pins {*}[access_failures $route_log]
      }
      set pins [lsort -unique $pins]
      if { [llength $pins] > 0 } {
        set moved [move_cells_of $pins]
        puts "eco round 1: $moved cells moved for DRT-1231 in an earlier route of this placement"
      }
      set first_attempt [expr {[llength [glob -nocomplain $eco_dir/round1_route*.log]] + 1}]
    } else {
      write_db $eco_dir/round${round}_placed.odb
      set first_attempt 1
    }
    # Every signal net is routed again from its guides. The router loads a
    # net that keeps its wires as already routed, and its incremental rip-up
    # mode leaves such nets out of its workers. In run 26 the route stalled at
    # 9,253 violations from its fifth iteration to its twentieth, and 3,236 of
    # the 4,523 violating nets found in the placed database had kept their
    # wires; that these fixed wires hold the route is likely, not shown. The
    # route costs no more, since from a fresh session it is a full route
    # either way (runs 25 and 26).
    set bare 0
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr bare
      }
    }
    set open [nets_without_route]
    puts "eco round $round: wires of $bare more nets destroyed, [llength $open] nets without guides"
    if { [llength $open] > 0 } {
      error "eco round $round: nets without guides: [lrange $open 0 9]"
    }
    for {set attempt $first_attempt} {1} {incr attempt} {
      set route_log $eco_dir/round${round}_route$attempt.log
      if { ![catch { tee -file $route_log "detailed_route $route_args" } message] } {
        break
      }
      set pins [access_failures $route_log]
      if { $pins eq "" || $attempt >= $first_attempt + 2 } {
        error "eco round $round: detailed_route failed: $message"
      }
      # The router checks a pin's access points against its worker box, and
      # the wires around it play no part in that, so the cell moves to a free
      # place nearby before its nets are routed again.
      move_cells_of $pins
      puts "eco round $round: DRT-1231 on [llength $pins] pins, routing again"
    }
    # The routed database is kept before any later check can stop the stage.
    write_db $eco_dir/round${round}_routed.odb
    set report_file [open $drc_report]
    set router_violations [regexp -all {violation type:} [read $report_file]]
    close $report_file
    puts "eco round $round: $router_violations router violations"
  }

  # Fill and supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set routed 1

  # extract_parasitics drops the router's patch wires from the database, so
  # the round's result is written before any extraction, with the kit's own
  # cut resistances, and becomes the stage's output if no later round
  # replaces it. Run 27's output, written after the extraction, had no
  # patch left, and sign-off found about 25,000 corner-spacing and
  # end-of-line violations where the router had reported none.
  set result_db $eco_dir/round${round}_result.odb
  foreach {tech_layer ohms} $kit_ohms {
    $tech_layer setResistance $ohms
  }
  write_db $result_db
  foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# RESULT
if { $routed } {
  extract final
}
report_state "after eco"
if { $resume } {
  puts "eco cells: the first round's are counted in the log of the run that wrote $::env(ECO_RESUME)"
}
if { $taken } {
  puts "eco cells: the first round's are counted in the log of the run that wrote $::env(ECO_ROUTED)"
}
puts "eco cells: $added added ($hold_inserted hold cells at leftover endpoints), $resized resized, $removed removed"
puts "eco router violations: $router_violations"
if { ![design_is_routed -verbose] } {
  error "eco: unrouted nets"
}
# A layout with routing violations is no result: run 26's route stalled at
# 9,253 violations from its fifth iteration to its twentieth. The routed
# database stays in ECO_DIR for a look.
if { $router_violations > 0 } {
  error "eco: $router_violations routing violations left after the detailed route"
}

# A stage that routed nothing gives its input back unchanged.
if { $result_db ne "" } {
  file copy -force $result_db $::env(OUT_ODB)
} elseif { $resume || $taken } {
  error "eco: the resumed round wrote no result"
} else {
  file copy -force $::env(ODB) $::env(OUT_ODB)
}
file copy -force $::env(SDC) $::env(OUT_SDC)
