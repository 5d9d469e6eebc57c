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
# out. 56% is the ceiling on the final layout.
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
rule utilization [expr {$utilization <= 56.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, at most 56%%)" $utilization $cell_area $macro_area]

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
set config [open flow/config.mk]
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} [read $config] -> top_layer
close $config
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
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high "net [$net getName] on [[$shape getTechLayer] getName]"
      break
    }
  }
}
rule routing_layers [expr {![llength $high]}] \
  [expr {[llength $high] ? [join [lrange $high 0 5] "; "] : "flow limit $top_layer, ports and wires within M1 to M7"}]

# SCAN
# Every flop but the clock controllers' own is a scan flop whose enable comes
# from scan_en, through buffers only. Chains are held to their targets once
# they are stitched.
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
set port_clocks {}
foreach port {core_clk rx_clk cfg_clk scan_clk} {
  lappend port_clocks [[$block findBTerm $port] getNet]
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
if {$stitched} {
  rule scan_chains 0 "$stitched scan inputs are stitched, and chains are not traced yet"
} else {
  puts "NOTE scan_chains: not stitched yet, so chain count, balance and ends are not judged"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
