# Every functional flop becomes its scan twin on the floorplan database,
# before placement, so that placed timing already sees the scan flops.
# scan_replace crashes on ASAP7, so the plain flop is removed and an SDFH or
# SDFL of the same drive and Vt takes its name and its D, CLK and QN nets.
# This runs as a step of its own, with no constraints loaded: the timer
# would drop a removed flop from every exception that names it, and the
# next stage reads the constraints again by name.

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# CONTROLLER FLOPS
# Flops clocked straight from a clock port are the clock controllers' own,
# which run on the functional clocks in every mode and stay out of the chains.
set port_clocks {}
foreach port {core_clk rx_clk cfg_clk scan_clk} {
  lappend port_clocks [[$block findBTerm $port] getNet]
}

# SWAP
# SI stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master -> edge drive vt]} {
    if {[string match DFF* $master]} {
      utl::error FLW 901 "scan swap: no scan twin for [$inst getName] ($master)"
    }
    continue
  }
  if {[[$inst findITerm CLK] getNet] in $port_clocks} {
    incr kept
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, $kept controller flops kept"
if {$swapped} {
  write_db $::env(ODB)
}
