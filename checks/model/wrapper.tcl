foreach name {LIBS MODEL WRAPPER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] figures.tcl]

# The kit's libraries give the port drivers, the model gives the block.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(MODEL)
read_verilog [file join $::env(WRAPPER) wrapper.v]
link_design kithara_hse_wrapper

# The flat session's port constraints, drivers on the clock ports included.
source [file join $::env(WRAPPER) wrapper.sdc]
set_propagated_clock [all_clocks]

# A model input without arcs ends a maximum delay from its port at the
# block's pin, which gives the port a slack that no register of the block
# has (cfg_rst_n in capture, where cfg_clk is stopped). Such a port gets
# no figure, as in flat timing.
set channel [open $::env(MODEL)]
set text [read $channel]
close $channel
set arcless {}
foreach {- name body} [regexp -all -inline {pin\("([^"]*)"\) \{\s*direction : input;([^\}]*)\}} $text] {
  if {![string match *timing* $body] && ![string match "*clock : true*" $body]} {
    lappend arcless $name
  }
}

write_port_slacks [file join $::env(OUT) model_slacks.txt] $arcless
puts "PASS: model slacks written"
