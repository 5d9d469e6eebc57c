foreach name {ODB LIBS VIEW OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set design kithara_hse
file mkdir $::env(OUT)

# LIBRARIES
# The kit's clock gates disable their default arc once ENA or SE is held
# high, so the timer would pass no rising edge through a gate in shift (SE on
# scan_en). The condition is dropped in a copy beside the views' work files.
set work [file join $::env(OUT) work]
file mkdir $work
foreach lib $::env(LIBS) {
  set channel [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    set lib [file join $work [file rootname [file tail $lib]].mended.lib]
    set channel [open $lib.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $lib.[pid] $lib
  }
  read_liberty $lib
}
read_db $::env(ODB)

# ABSTRACT AND NETLIST
if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(OUT) $design.lef]
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $::env(OUT) $design.v]
  puts "PASS: [file join $::env(OUT) $design].lef and .v written"
  exit 0
}

# TIMING MODEL
# One corner a session, because with several loaded every model gets the
# slow corner's clock-to-output.
foreach name {SPEF MODE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set divider /
set channel [open $::env(SPEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# The model would count the driving cell of each clock port into every arc,
# so the mode's SDC is read with set_driving_cell held back, and the calls
# are made only after the model is written, for the mode's SDC.
rename set_driving_cell real_set_driving_cell
set held_drivers {}
proc set_driving_cell {args} {
  global held_drivers
  lappend held_drivers $args
}
set ::clock_tree_built 1
source constraints/$mode.sdc
rename set_driving_cell {}
rename real_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  [file join $::env(OUT) ${design}_${mode}_$corner.lib]

if {[info exists ::env(WRITE_SDC)] && $::env(WRITE_SDC)} {
  foreach call $held_drivers {
    set_driving_cell {*}$call
  }
  write_sdc -no_timestamp [file join $::env(OUT) ${design}_$mode.sdc]
}
puts "PASS: ${design}_${mode}_$corner.lib written"
