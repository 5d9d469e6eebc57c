# Deliberate test bug: the abstract moves one MAC pin 1 um into the block
# and loses the M3 obstruction.
rename write_abstract_lef real_write_abstract_lef
proc write_abstract_lef {args} {
  real_write_abstract_lef {*}$args
  set path [lindex $args end]
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub {(PIN s_axis_tvalid\n.*?RECT\s+)(\S+)} $text {\1 1.0 } text
  regsub {\n    LAYER M3 ;\n     RECT [^\n]*} $text {} text
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
source flow/views.tcl
