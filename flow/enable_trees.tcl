# TEST-ENABLE TREES
# Each split clock-gate copy takes its test enable from the scan-enable net
# of its gate, which is a leaf of placement's fanout tree, so one leaf can
# reach 222 loads after the split (run 24, 2.10 ns of slew at SS). The slew
# repair after the tree left these nets alone. Every net that feeds a clock
# gate's test enable and has more than enable_tree_limit loads gets a tree of
# buffers here, each driving at most enable_tree_limit loads from the centre
# of its group, groups cut by halving the loads' spread in x or y.
# A caller may set enable_tree_prefix, the buffers' name prefix, beforehand.
set enable_tree_limit 24
set enable_tree_cell BUFx6f_ASAP7_75t_L
if {![info exists enable_tree_prefix]} {
  set enable_tree_prefix enable_tree
}

proc enable_tree_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_tree_groups [lrange $sorted 0 $half-1] $limit] \
    [enable_tree_groups [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set enable_tree_nets 0
set enable_tree_buffers 0
foreach db_net [$block getNets] {
  set loads {}
  set gates 0
  foreach iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {[[$iterm getMTerm] getName] eq "SE" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates == 0 || [llength $loads] <= $enable_tree_limit} continue

  set net [get_nets [$db_net getName]]
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  incr enable_tree_nets
  while {[llength $points] > $enable_tree_limit} {
    set next {}
    foreach group [enable_tree_groups $points $enable_tree_limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      set name ${enable_tree_prefix}_$enable_tree_buffers
      set buffer [insert_buffer -net $net -load_pins [lmap point $group {lindex $point 0}] \
        -buffer_cell $enable_tree_cell -buffer_name $name -net_name ${name}_net \
        -location [list $x $y]]
      lappend next [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
      incr enable_tree_buffers
    }
    set points $next
  }
}
puts "enable trees: $enable_tree_buffers buffers on $enable_tree_nets nets"
