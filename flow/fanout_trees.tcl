# HIGH-FANOUT TREES
# repair_design buffers a net of hundreds of loads by walking its Steiner
# tree, which strings the buffers one after the other: run 8 had chains of
# 43 on the realigner's shift selects, 1.2 ns in all. Every signal net with
# more than fanout_tree_min loads first gets a tree of buffers here, each
# driving at most fanout_tree_limit loads from the centre of its group,
# groups cut by halving the loads' spread in x or y. repair_design then
# sizes and repairs short local nets. Smaller nets are left to it, because
# a balanced tree puts the critical load as deep as the others (trees from
# 25 loads up made the line buffer and the combiner worse).
set fanout_tree_limit 24
set fanout_tree_min 200
set fanout_tree_cell BUFx6f_ASAP7_75t_L

proc fanout_tree_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_tree_groups [lrange $sorted 0 $half-1] $limit] \
    [fanout_tree_groups [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set clock_pins {CLK clk wclk rclk}
set fanout_tree_nets 0
set fanout_tree_buffers 0
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ni {SIGNAL RESET SCAN}} continue
  set driver ""
  set loads {}
  set skip 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in $clock_pins} {
        set skip 1
        break
      }
      lappend loads $iterm
    }
  }
  if {$skip || [llength $loads] <= $fanout_tree_min} continue
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue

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
  incr fanout_tree_nets
  while {[llength $points] > $fanout_tree_limit} {
    set next {}
    foreach group [fanout_tree_groups $points $fanout_tree_limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      set name fanout_tree_$fanout_tree_buffers
      set buffer [insert_buffer -net $net -load_pins [lmap point $group {lindex $point 0}] \
        -buffer_cell $fanout_tree_cell -buffer_name $name -net_name ${name}_net \
        -location [list $x $y]]
      lappend next [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
      incr fanout_tree_buffers
    }
    set points $next
  }
}
puts "fanout trees: $fanout_tree_buffers buffers on $fanout_tree_nets nets of more than $fanout_tree_min loads"
