# CORNERS AND CONSTRAINTS
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Case analysis holds the scan ports in every mode. The ECO stage's repair
# left the nets behind them over the slew limit (run 28: most of 190 pins,
# behind scan_mode), likely because the resizer passes over nets held
# constant, so they are set free for this repair.
unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
set fanout_limited 0
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set eco_dir $::env(MEND_DIR)
file mkdir $eco_dir
file delete -force $eco_dir/final.spef

# Extraction, parasitics, timing summary and net edits, as in the ECO stage
source [file join [file dirname [info script]] route_edit.tcl]
read_parasitics $::env(SPEF_SS) $::env(SPEF_FF)
report_state "before mend"

# Pins of every signal net: instance, terminal, cell, place and
# orientation, or the port, to find the nets that a repair changed.
proc net_state {} {
  set state [dict create]
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

remove_fillers
set before [instance_state]
set nets_before [net_state]

# PORT BUFFERS
# Every data input meets one buffer at its pin, as the other inputs do. The
# clock inputs feed their controllers directly.
set clock_ports {core_clk rx_clk cfg_clk scan_clk}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { $buffered } {
    continue
  }
  set box [$bterm getBBox]
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name mend_port_buffer -net_name mend_port_net
  incr port_buffers
}
puts "mend: $port_buffers port buffers"
report_state "port buffers"

# SLEW AND CAPACITANCE
# Hold cells go back to their own size after the repair. Inside the slew
# margin it took them for weak drivers and sized them up (run 29: an HB4 to
# BUFx2 in front of a line-buffer RAM, hold -44.3 ps at FF); held as
# dont-touch, they stop its buffering of their input nets (RSZ-3006).
set hold_masters {}
foreach inst [$block getInsts] {
  if { [string match HB* [[$inst getMaster] getName]] } {
    dict set hold_masters [$inst getName] [$inst getMaster]
  }
}
repair_design -slew_margin $::env(MEND_SLEW_MARGIN) -verbose
set restored 0
dict for {name master} $hold_masters {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst getMaster] ne $master } {
    $inst swapMaster $master
    incr restored
  }
}
puts "mend: $restored hold cells back to their own size"

# HOLD
# The repair's buffers and sizes also shorten some hold paths (run 29: down
# to -22.4 ps at FF into line-buffer registers with the hold cells back),
# so hold is repaired in the functional mode, with its case analysis back.
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_state "repair"

# LEGALIZE NEW AND RESIZED CELLS
set after [instance_state]
set movable {}
dict for {name entry} $after {
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $entry 0] } {
    dict set movable $name 1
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
puts "mend: [dict size $movable] cells added or resized"

# CELLS MOVED FOR PIN ACCESS
# MEND_MOVES lists pins (one a line, as the router names them) on which a
# detailed route of this stage stopped with DRT-1231, a pin without an
# access point: run 29's fourth route stopped so in its third iteration,
# after 3 h 40 min. Each such cell moves at least 2 um to a free place in
# its row before the route, as the ECO stage does after that error, and its
# nets are routed again, since their pins moved.
set moves_listed 0
if { [info exists ::env(MEND_MOVES)] && $::env(MEND_MOVES) ne "" } {
  set list_file [open $::env(MEND_MOVES)]
  foreach pin [split [read $list_file] "\n"] {
    set pin [string trim $pin]
    if { $pin eq "" || [string match #* $pin] } {
      continue
    }
    set inst [$block findInst [file dirname $pin]]
    if { $inst eq "NULL" } {
      error "mend: listed pin $pin has no instance in the design"
    }
    incr moves_listed [move_aside $inst]
  }
  close $list_file
  check_placement
}
puts "mend: $moves_listed cells moved for pin access"

# NETS TO ROUTE AGAIN
# Nets whose pins changed, moved or changed cell, and the nets that
# MEND_NETS lists (one name a line) for rule violations in their wires, get
# new guides; every other net keeps its guides. Run 29 took every net of
# each cell whose connections changed, 15,191 nets for 1,090 new or resized
# cells, and its route left 26,139 violations at 60% of the first iteration.
global_route -start_incremental
set touched {}
dict for {name pins} [net_state] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    dict set touched $name 1
  }
}
set listed 0
if { [info exists ::env(MEND_NETS)] && $::env(MEND_NETS) ne "" } {
  set list_file [open $::env(MEND_NETS)]
  foreach name [split [read $list_file] "\n"] {
    set name [string trim $name]
    if { $name eq "" || [string match #* $name] } {
      continue
    }
    if { [$block findNet $name] eq "NULL" } {
      set name [string map {\\ ""} $name]
    }
    if { [$block findNet $name] eq "NULL" } {
      error "mend: listed net $name is not in the design"
    }
    dict set touched $name 1
    incr listed
  }
  close $list_file
}
set destroyed 0
foreach net [dict keys $touched] {
  incr destroyed [destroy_wire $net]
  mark_for_global_route $net
}
puts "mend: [dict size $touched] nets to route again ($listed listed), $destroyed wires destroyed"
end_global_route "mend"

# WIRES TAKEN OFF
# Every signal net is routed again from its guides, as in the ECO stage.
# Each route that kept wires stopped on DRT-1231 at a scan flop's pin
# (runs 25 and 26 in the ECO stage, the fourth and fifth routes of run 29
# here), and neither full route did (runs 24 and 27), so the kept wires are
# the likely cause, not shown. A full route costs
# about as much: run 27's took 3 h 20 min on 14 threads, and run 29's first
# two iterations with kept wires 2 h 32 min on 12.
set bare 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr bare
  }
}
set open [nets_without_route]
puts "mend: wires of $bare more nets destroyed, [llength $open] nets without guides"
if { [llength $open] > 0 } {
  error "mend: nets without guides: [lrange $open 0 9]"
}

# DETAILED ROUTE
# A route that stops on DRT-1231 is taken up again, twice at most, after
# the cells of the named pins have moved aside, as in the ECO stage; list
# those pins in MEND_MOVES, so that the next run moves them first.
set drc_report $eco_dir/mend_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
foreach old_log [glob -nocomplain $eco_dir/mend_route*.log] {
  file delete $old_log
}
for {set attempt 1} {1} {incr attempt} {
  set route_log $eco_dir/mend_route$attempt.log
  if { ![catch { tee -file $route_log "detailed_route $route_args" } message] } {
    break
  }
  set pins [access_failures $route_log]
  if { $pins eq "" || $attempt >= 3 } {
    error "mend: detailed_route failed: $message"
  }
  move_cells_of $pins
  puts "mend: DRT-1231 on [llength $pins] pins ([join $pins { }]), routing again"
}
write_db $eco_dir/mend_routed.odb
set report_file [open $drc_report]
set router_violations [regexp -all {violation type:} [read $report_file]]
close $report_file
puts "mend: $router_violations router violations"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# Written before the extraction, which drops the router's patch wires, with
# the kit's own cut resistances.
foreach {tech_layer ohms} $kit_ohms {
  $tech_layer setResistance $ohms
}
write_db $::env(OUT_ODB)
foreach {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract final
report_state "after mend"
if { ![design_is_routed -verbose] } {
  error "mend: unrouted nets"
}
if { $router_violations > 0 } {
  file delete $::env(OUT_ODB)
  error "mend: $router_violations routing violations left after the detailed route"
}
