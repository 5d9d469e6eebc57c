# Holds a placed database and the flow settings to the floorplan and scan
# targets. Prints one line per rule and ends with the count of passes and
# failures; exits 1 on any failure.

read_db $::env(ODB)
set block [ord::get_db_block]
set passed 0
set failed 0

proc rule {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# OUTLINE
set ratio [expr {$core_width / $core_height}]
rule outline [expr {abs($ratio - 1.6) <= 0.016}] \
  [format "core %.2f x %.2f um, %.3f:1 (1.6:1, wider than tall)" $core_width $core_height $ratio]

# UTILIZATION
# Standard cells and taps plus macros over the core area, fill and decap left
# out. 56% is the ceiling, and the final layout may fall at most one point
# below it, since the outline was sized for 56%.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {[info exists ::env(FINAL)] && $::env(FINAL)} {
  rule utilization [expr {$utilization >= 55.0 && $utilization <= 56.0}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, 55%% to 56%% on the final layout)" \
      $utilization $cell_area $macro_area]
} else {
  rule utilization [expr {$utilization <= 56.0}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, at most 56%%)" $utilization $cell_area $macro_area]
}

# MACRO ORIENTATION
# Every fakeram has its pins on its west edge, so a macro may be mirrored
# but never turned.
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
rule orientation [expr {![llength $turned]}] \
  [expr {[llength $turned] ? [join $turned ", "] : "[llength $macros] macros, none turned"}]

# MACRO EDGES
# A macro stands against the core edge or at least 14 um from it, and two
# macros either abut or leave at least 14 um between them.
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                 south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  foreach {side gap} $gaps {
    set gap [um $gap]
    if {$gap > 0.5 && $gap < 14.0} {
      lappend crowded [format "%s %.2f um from the %s core edge" [$inst getName] $gap $side]
    }
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set next [$other getBBox]
    set dx [um [expr {max([$next xMin] - [$box xMax], [$box xMin] - [$next xMax])}]]
    set dy [um [expr {max([$next yMin] - [$box yMax], [$box yMin] - [$next yMax])}]]
    set gap [expr {max($dx, $dy)}]
    if {$gap > 0.5 && $gap < 14.0 && ($dx < 0 || $dy < 0)} {
      lappend crowded [format "%s and %s %.2f um apart" [$inst getName] [$other getName] $gap]
    }
  }
}
rule macro_spacing [expr {![llength $crowded]}] \
  [expr {[llength $crowded] ? [join [lrange $crowded 0 5] "; "] : "every macro abuts or keeps 14 um to the core edge and its neighbours"}]

# PIN CHANNELS
# In front of each macro's pin edge lies a channel at least 10 um wide, clear
# of other macros and covered by a soft blockage (to within 1 um of the
# macro's height, since macros snap to tracks).
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set depth [ord::microns_to_dbu 10.0]
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $depth}]
  } else {
    set x1 [expr {[$box xMin] - $depth}]
    set x2 [$box xMin]
  }
  set y1 [$box yMin]
  set y2 [$box yMax]
  set covered 0
  set slack [ord::microns_to_dbu 1.0]
  foreach area $soft {
    if {[$area xMin] <= $x1 && [$area xMax] >= $x2 &&
        [$area yMin] <= $y1 + $slack && [$area yMax] >= $y2 - $slack} {
      set covered 1
    }
  }
  set clear [expr {$x1 >= [$core xMin] && $x2 <= [$core xMax]}]
  foreach other $macros {
    set next [$other getBBox]
    if {[$next xMin] < $x2 && [$next xMax] > $x1 && [$next yMin] < $y2 && [$next yMax] > $y1} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend blocked "[$inst getName] has no clear channel"
  } elseif {!$covered} {
    lappend blocked "[$inst getName] has no soft blockage in its channel"
  }
}
rule pin_channels [expr {![llength $blocked]}] \
  [expr {[llength $blocked] ? [join [lrange $blocked 0 5] "; "] : "every pin edge faces a clear 10 um channel"}]

# PIN SIDES
# Each port on the edge that the specification gives it, and every clock and
# reset within 5% of the middle of its edge.
set die [$block getDieArea]
set sides {
  west  {s_axis_* rx_clk rx_rst_n}
  east  {wr_req_* cpl_*}
  north {desc_* s_axil_* core_clk cfg_clk core_rst_n cfg_rst_n}
  south {scan_*}
}
set centred {rx_clk rx_rst_n core_clk cfg_clk core_rst_n cfg_rst_n}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  incr count
  if {$side ne $want} {
    lappend misplaced "$name on the $side edge"
    continue
  }
  if {$name in $centred} {
    if {$side in {west east}} {
      set off [expr {abs($y - ([$die yMin] + [$die yMax]) / 2.0) / [$die dy]}]
    } else {
      set off [expr {abs($x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
    }
    if {$off > 0.05} {
      lappend misplaced [format "%s %.0f%% off the middle of its edge" $name [expr {100 * $off}]]
    }
  }
}
rule pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] "; "] : "$count ports on their edges"}]

# ROUTING LAYERS
# Signals use M1 to M7: the flow's limit, every port shape, and any signal
# wire already routed.
# The setting may stand in flow/config.mk or in a stage file that it includes.
set top_layer none
foreach file [glob flow/*.mk] {
  set config [open $file]
  regexp -line {^export MAX_ROUTING_LAYER = (\S+)} [read $config] -> top_layer
  close $config
}
if {$top_layer eq "none"} {
  utl::error FLW 920 "no MAX_ROUTING_LAYER in flow/*.mk"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
if {[[$tech findLayer $top_layer] getRoutingLevel] > $top_level} {
  lappend high "MAX_ROUTING_LAYER is $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "port [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
# A routed wire is read path by path. After a via the wire goes on in the
# via's upper layer without a new path.
set ::wire_decoder [odb::dbWireDecoder]
proc highest_wire_layer {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set top ""
  set top_level 0
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer ""
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$code == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer ne "" && [$layer getRoutingLevel] > $top_level} {
      set top $layer
      set top_level [$layer getRoutingLevel]
    }
  }
  return $top
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set layer [highest_wire_layer [$net getWire]]
  if {$layer ne "" && [$layer getRoutingLevel] > $top_level} {
    lappend high "net [$net getName] on [$layer getName]"
  }
}
rule routing_layers [expr {![llength $high]}] \
  [expr {[llength $high] ? [join [lrange $high 0 5] "; "] : "flow limit $top_layer, ports and wires within M1 to M7"}]

# SCAN
# Every flop but the clock controllers' own is a scan flop whose enable comes
# from scan_en, through buffers only.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend enable_nets [$output getNet]
        }
      }
    }
  }
}
# The controllers' own flops are clocked from the clock ports, through the
# buffers that the tree builder puts on those nets.
set port_clocks {}
foreach port {core_clk rx_clk cfg_clk scan_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net in $port_clocks} continue
    lappend port_clocks $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
set plain {}
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      lappend plain "[$inst getName] has SE off scan_en"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match DFF* $master] && [[$inst findITerm CLK] getNet] ni $port_clocks} {
    lappend plain "[$inst getName] is a plain flop"
  }
}
rule scan_flops [expr {![llength $plain] && $scan_flops}] \
  [expr {[llength $plain] ? "[llength $plain] faults: [join [lrange $plain 0 3] {; }]" : "$scan_flops scan flops, enables on scan_en"}]

# SCAN DOMAINS
# A flop or lockup latch belongs to the controller whose output reaches its
# clock pin through buffers, inverters and clock gates.
set roots {rx u_occ_rx.u_clock_out core u_occ_core.u_clock_out cfg u_cfg_clock_ctrl.u_clock_out}
set net_domain [dict create]
foreach {domain root_name} $roots {
  set root [$block findInst $root_name]
  if {$root eq "NULL"} continue
  set nets [list [[$root findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $net_domain [$net getId]]} continue
    dict set net_domain [$net getId] $domain
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} &&
          [regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

proc clock_domain {inst} {
  global net_domain
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [dict exists $net_domain [$net getId]]} {
    return [dict get $net_domain [$net getId]]
  }
  return none
}

# Scan loads of a net: scan inputs, lockup latch inputs and scan_out ports,
# found through any buffers and inverters that repair has put on the net.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend loads [list lockup $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# SCAN CHAINS
# Each chain is traced from its scan_in port to a scan_out port. Every scan
# flop lies on exactly one chain, and each change of clock domain passes a
# lockup latch that is clocked by the launching domain.
set chain_faults {}
set lengths {}
set traced [dict create]
set lockups 0
set on_chain [dict create]
set double_changes 0
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]
set ends [dict create]
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set domain ""
  set changes 0
  set pending_lockup ""
  set last ""
  set end ""
  set elements {}
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "$port: [llength $loads] scan loads after [expr {$last eq "" ? "the port" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      set end $load
      break
    }
    if {[dict exists $on_chain [$load getName]]} {
      lappend chain_faults "$port: [$load getName] is reached twice"
      break
    }
    dict set on_chain [$load getName] $port
    lappend elements [$load getName]
    if {$kind eq "lockup"} {
      incr lockups
      if {[clock_domain $load] ne $domain} {
        lappend chain_faults "$port: lockup [$load getName] is clocked by [clock_domain $load], not by the launching domain $domain"
      }
      set pending_lockup $load
      set net [[$load findITerm Q] getNet]
      continue
    }
    set next_domain [clock_domain $load]
    if {$next_domain eq "none"} {
      lappend chain_faults "$port: [$load getName] is clocked by no controller"
    }
    if {$domain ne "" && $next_domain ne $domain} {
      incr changes
      if {$pending_lockup eq ""} {
        lappend chain_faults "$port: $domain to $next_domain at [$load getName] without a lockup latch"
      }
    }
    set pending_lockup ""
    set domain $next_domain
    set last $load
    incr length
    set net [[$load findITerm QN] getNet]
  }
  if {$end ne "" && [dict exists $ends $end]} {
    lappend chain_faults "$port: $end ends two chains"
  }
  dict set ends $end $port
  if {$end eq "" && ![llength $chain_faults]} {
    lappend chain_faults "$port: the chain ends at [expr {$last eq "" ? "the port" : [$last getName]}] without reaching a scan_out port"
  }
  if {$last ne "" && [regexp {(^|\.)(u_sync_[^.]+|u_[a-z]+_reset)\.stage1\y} [$last getName]]} {
    lappend chain_faults "$port: the chain ends on the synchronizer first stage [$last getName]"
  }
  if {$changes > 1} {
    incr double_changes
  }
  lappend lengths $length
  dict set traced $port $elements
}

set missed [expr {$scan_flops - [tcl::mathop::+ 0 {*}$lengths]}]
if {$missed} {
  lappend chain_faults "$missed scan flops on no chain"
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
rule scan_chain_count [expr {[llength $ports] == 16 && $stitched}] \
  "[llength $ports] scan inputs, $stitched scan flop inputs stitched (16 chains)"
rule scan_chain_balance [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] \
  [format "chains of %d to %d flops, %.2f%% apart (at most 5%%)" $shortest $longest \
    [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]]
rule scan_chain_paths [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults: [join [lrange $chain_faults 0 5] {; }]" : \
    "every scan flop on one chain, $lockups lockup latches at domain changes, no chain ends on a synchronizer first stage"}]
# CHAIN LIST
# The list written by the stitch, which the shift simulation reads, must
# name the traced elements in their order.
set list_file [file join [file dirname $::env(ODB)] scan_chains.txt]
set listed [dict create]
if {[file exists $list_file]} {
  set channel [open $list_file]
  foreach line [split [read $channel] \n] {
    # Names hold backslashes, so lines are split as text, not as lists.
    lassign [regexp -all -inline {\S+} $line] kind name input
    switch -- $kind {
      chain {set port $input; dict set listed $port {}}
      flop - lockup {dict lappend listed $port $name}
    }
  }
  close $channel
}
set differ {}
dict for {port elements} $traced {
  if {![dict exists $listed $port] || [dict get $listed $port] ne $elements} {
    lappend differ $port
  }
}
rule scan_chain_list [expr {[file exists $list_file] && ![llength $differ] && [dict size $listed] == [dict size $traced]}] \
  [expr {![file exists $list_file] ? "no $list_file" : [llength $differ] ? "differs from the database on [join $differ {, }]" : "$list_file matches the database"}]
if {$double_changes} {
  puts "NOTE scan_chain_paths: $double_changes chains change clock domain more than once"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
