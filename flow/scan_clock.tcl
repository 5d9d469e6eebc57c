# SCAN CLOCK FEED
# scan_clk runs from its south pin to the three clock controllers, about
# 470 um of wire on one net, and no stage repairs it: the tree builder
# leaves it out, and every repair runs in func, where it is held at 0.
# Unbuffered, its slew at SS reached 770 ps against Liberty's 320 ps
# (run 19). Each controller group gets a chain of SLVT buffers from the pin,
# at most feed_step um apart, and the north pair (core and cfg) shares its
# last buffer so that the two trees start together in shift.

set ::scan_feed_cell BUFx12f_ASAP7_75t_SL
set ::scan_feed_step 70.0

proc feed_pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc feed_driver {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "scan clock feed: $pin has no driver"
}

# Buffers from the last one (beside the loads) back toward the source, each
# inserted on the input net of the one before. The flow sources this file
# inside a procedure, so shared settings live in the global namespace.
proc feed_chain {net_name loads source target prefix} {
  lassign $source source_x source_y
  lassign $target target_x target_y
  set length [expr {abs($target_x - $source_x) + abs($target_y - $source_y)}]
  set count [expr {max(1, int(ceil($length / $::scan_feed_step)))}]
  set pins $loads
  set first ""
  for {set index 0} {$index < $count} {incr index} {
    # walk back along the vertical leg first, then the horizontal one
    set back [expr {$index * $length / $count}]
    set vertical [expr {abs($target_y - $source_y)}]
    if {$back <= $vertical} {
      set x $target_x
      set y [expr {$target_y + ($source_y > $target_y ? $back : -$back)}]
    } else {
      set x [expr {$target_x + ($source_x > $target_x ? 1 : -1) * ($back - $vertical)}]
      set y $source_y
    }
    set name ${prefix}_$index
    insert_buffer -buffer_cell $::scan_feed_cell -net $net_name -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set first [feed_driver [lindex $pins 0]]
    if {![string match ${name}* [$first getName]]} {
      error "scan clock feed: buffer $name was not created"
    }
    set pins [list "[$first getName]/A"]
  }
  return $first
}

set block [ord::get_db_block]
set port [$block findBTerm scan_clk]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

set groups [dict create]
foreach iterm [[$port getNet] getITerms] {
  set inst [$iterm getInst]
  set group [lindex [split [$inst getName] .] 0]
  if {$group in {u_occ_core u_cfg_clock_ctrl}} {
    set group north
  }
  dict lappend groups $group $iterm
}
if {[dict size $groups] == 0} {
  error "scan clock feed: scan_clk drives nothing"
}

# ROOT BUFFER
# One buffer beside the pin drives every chain, so the pin sees one load.
set root_y [expr {$port_y + 3.0}]
foreach group [dict keys $groups] {
  set iterms [dict get $groups $group]
  set pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lassign [feed_pin_location [lindex $iterms 0]] x y
  feed_chain [[$port getNet] getName] $pins [list $port_x $root_y] [list $x $y] scan_clk_feed_$group
}
set chain_inputs {}
foreach iterm [[$port getNet] getITerms] {
  lappend chain_inputs [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}
insert_buffer -buffer_cell $::scan_feed_cell -net [[$port getNet] getName] -load_pins $chain_inputs \
  -location [list $port_x $root_y] -buffer_name scan_clk_feed_root -net_name scan_clk_feed_root_net
puts "scan clock feed: [llength [dict keys $groups]] chains from ([format %.1f $port_x], [format %.1f $port_y])"
