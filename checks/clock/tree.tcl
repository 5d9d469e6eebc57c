foreach name {ODB SPEF LIBS MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [list $::env(ODB) $::env(SPEF) {*}$::env(LIBS) constraints/$::env(MODE).sdc] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80.0}]

# LIBRARIES
# The kit's clock gates carry a condition on their falling arc that disables
# the default arc once ENA or SE is held high, so the timer passes no rising
# edge through a gate in shift (SE on scan_en). The condition is dropped in a
# copy under OUT.
file mkdir $::env(OUT)
foreach lib $::env(LIBS) {
  set channel [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    set lib [file join $::env(OUT) [file rootname [file tail $lib]].mended.lib]
    set channel [open $lib.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $lib.[pid] $lib
  }
  read_liberty $lib
}

# DESIGN AND PARASITICS
read_db $::env(ODB)
set divider /
set channel [open $::env(SPEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# MODE
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# TREES
# Each domain's tree starts at its controller's output. Flops are found by
# walking the tree through buffers, inverters and clock gates.
set trees {
  rx   u_occ_rx.u_clock_out/Y
  core u_occ_core.u_clock_out/Y
  cfg  u_cfg_clock_ctrl.u_clock_out/Y
}
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [sta::sta_to_db_pin $pin] $pin
}
set block [ord::get_db_block]

proc tree_flops {root} {
  global sinks block
  set flops {}
  set others {}
  lassign [split $root /] inst_name pin_name
  set front [list [[[$block findInst $inst_name] findITerm $pin_name] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $sinks $iterm]} {
          lappend flops [dict get $sinks $iterm]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend others [$inst getName]/$pin
        }
      }
    }
    set front $next
  }
  return [list $flops $others]
}

# Only the clock's own arrivals count. The timer also carries the clock as
# data from each controller's select flop through the select pin, and that
# arrival would be the worst one at every flop.
proc latency {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# ARRIVALS
# Late arrivals of the rising edge, with the mode's derates, from the clock
# port through the controller to each flop.
sta::worst_slack_cmd max
set failed {}
set rows {}
set groups [dict create]
foreach {domain root} $trees {
  set clocks [lmap clock [get_property [get_pins $root] clocks] {get_name $clock}]
  lassign [tree_flops $root] flops others
  if {[llength $others]} {
    puts "NOTE $domain tree also reaches [llength $others] pins that are no flop clock pins, for example [lindex $others 0]"
  }
  if {![llength $clocks]} {
    lappend rows [list $domain - [llength $flops] - - - "no clock in this mode"]
    continue
  }
  if {[llength $clocks] > 1} {
    lappend rows [list $domain [join $clocks ,] [llength $flops] - - - "FAIL: more than one clock"]
    lappend failed "$domain carries [join $clocks {, }]"
    continue
  }
  set times {}
  set missing {}
  foreach flop $flops {
    set time [latency $flop]
    if {$time eq ""} {
      lappend missing [get_full_name $flop]
    } else {
      lappend times $time
      dict lappend groups [expr {$domain eq "rx" ? "rx" : "core+cfg"}] $time
    }
  }
  if {![llength $flops] || [llength $missing]} {
    lappend rows [list $domain $clocks [llength $flops] - - - "FAIL: [llength $missing] flops without a clock"]
    lappend failed "$domain: [llength $flops] flops, [llength $missing] without a clock ([lindex $missing 0])"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  # The budget covers the two functional clocks. scan_clk in shift and
  # cfg_clk are shown without a limit.
  if {$domain in {rx core} && $clocks in {rx_clk core_clk}} {
    set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
    set note [format "%s: insertion at most %.0f" $verdict $insertion_limit]
    if {$verdict eq "FAIL"} {
      lappend failed [format "%s insertion %.1f ps" $domain $latest]
    }
  } else {
    set note "insertion not limited"
  }
  lappend rows [list $domain $clocks [llength $flops] $earliest $latest [expr {$latest - $earliest}] $note]
}

# SKEW
# core_clk and cfg_clk flops form one group, because their trees are built
# to the same latency.
foreach group {rx core+cfg} {
  if {![dict exists $groups $group]} {
    lappend rows [list $group - 0 - - - "no clocked flops in this mode"]
    continue
  }
  set times [dict get $groups $group]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failed [format "%s skew %.1f ps" $group $skew]
  }
  lappend rows [list $group group [llength $times] $earliest $latest $skew [format "%s: skew at most %.0f" $verdict $skew_limit]]
}

# TABLE
puts ""
puts "Clock trees, mode $mode, corner $corner (ps, late arrival of the rising edge at flop clock pins)"
puts [format "%-9s %-9s %7s %8s %8s %8s  %s" domain clock flops min max skew result]
foreach row $rows {
  lassign $row domain clock count earliest latest skew note
  set numbers [lmap value [list $earliest $latest $skew] {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}]
  puts [format "%-9s %-9s %7s %8s %8s %8s  %s" $domain $clock $count {*}$numbers $note]
}
puts ""
if {[llength $failed]} {
  puts "FAIL $mode $corner: [join $failed {; }]"
  exit 1
}
puts "PASS $mode $corner"
