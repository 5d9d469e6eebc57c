foreach name {ODB LIBS SPEF MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
file mkdir $::env(OUT)
source [file join [file dirname [info script]] figures.tcl]

# LIBRARIES
# The same mended clock gates as the hand-off views read, so that shift
# times the gated registers here as it did when the model was written.
foreach lib $::env(LIBS) {
  set channel [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    set lib [file join $::env(OUT) [file rootname [file tail $lib]].mended.lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $lib
}
read_db $::env(ODB)

# PARASITICS
set divider /
set channel [open $::env(SPEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# CONSTRAINTS
# The port delays are read as plain offsets from each clock's edge at its
# port, as the wrapper around the model gets them, so ::clock_tree_built
# stays unset while the SDC is read and the clocks are propagated after.
# The derates are taken off because the model is written without them.
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
write_sdc -no_timestamp [file join $::env(OUT) flat.sdc]

write_port_slacks [file join $::env(OUT) flat_slacks.txt]
puts "PASS: flat slacks of $mode written"
