# Macros are placed from the data flow, west to east. Every fakeram has all
# its pins on its west edge (M4), so a macro whose logic lies to its east is
# mirrored (MY) and none is turned by 90 degrees. Each pin edge faces a channel
# of at least 14 um, kept free of logic by a soft blockage, and every macro stands
# against the core edge or at least 14 um from it so that no short rows are
# left without taps.

set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set channel 14.0

# Macros on the north edge stand one M4 track below it, because place_macro
# snaps pins to tracks and may otherwise push a macro past the core.
set track 0.048

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Coordinates are from the core's lower left corner.
proc place_at {name x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation
}

proc keep_channel_free {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$core_x + $x1}]] [ord::microns_to_dbu [expr {$core_y + $y1}]] \
    [ord::microns_to_dbu [expr {$core_x + $x2}]] [ord::microns_to_dbu [expr {$core_y + $y2}]]]
  $blockage setSoft
}

# WEST: FIFO DATA
# Two columns of four, one row per 16 bytes of the beat (slices 2r and 2r+1
# in row r, counted from the bottom), between the rx logic strip on the
# west edge and the core logic. Both columns face east.
set fifo [macros_of fakeregfile_64x64]
# Rows are 28.08 um apart (585 M4 tracks) for the 28 um macros, so that
# each one snaps to the same track offset and none overlaps its neighbour.
set fifo_width 8.36
set fifo_pitch 28.08
set rx_strip 20.0
set fifo_bottom [expr {0.5 * ($core_height - 4 * $fifo_pitch)}]
set fifo_top [expr {$fifo_bottom + 4 * $fifo_pitch}]
set slice 0
foreach name $fifo {
  set column [expr {$slice % 2}]
  set row [expr {$slice / 2}]
  set x [expr {$rx_strip + $column * ($fifo_width + $channel)}]
  place_at $name $x [expr {$fifo_bottom + $row * $fifo_pitch}] MY
  incr slice
}
foreach column {0 1} {
  set pins_x [expr {$rx_strip + $column * ($fifo_width + $channel) + $fifo_width}]
  keep_channel_free $pins_x $fifo_bottom [expr {$pins_x + $channel}] $fifo_top
}

# MIDDLE: POLICY TABLE
# The two halves stand against the north edge above the policy logic and
# face each other across one channel. The pair ends 12 um short of the
# middle of the edge, where the core clock pins and their controllers sit.
lassign [macros_of fakeram_256x64] table_west table_east
set table_width 16.72
set table_height 42.0
set table_x [expr {0.5 * $core_width - 12.0 - 2 * $table_width - $channel}]
set table_y [expr {$core_height - $table_height - $track}]
place_at $table_west $table_x $table_y MY
place_at $table_east [expr {$table_x + $table_width + $channel}] $table_y R0
keep_channel_free [expr {$table_x + $table_width}] $table_y \
  [expr {$table_x + $table_width + $channel}] $core_height

# EAST: LINE BUFFER
# One bank against the north edge and one against the south edge, so the
# band between them stays free for the 512-bit line bus. The two macros of
# a bank face each other across a channel twice the usual width, which
# takes the 1,042 pins of the pair down into that band. The egress
# registers keep a strip on the east edge.
set line [macros_of fakeram7_64x256]
set line_width 33.25
set line_height 46.8
set line_channel [expr {2 * $channel}]
set line_x [expr {$core_width - $channel - 2 * $line_width - $line_channel}]
foreach {left right} $line y [list [expr {$core_height - $line_height - $track}] 0.0] {
  place_at $left $line_x $y MY
  place_at $right [expr {$line_x + $line_width + $line_channel}] $y R0
  keep_channel_free [expr {$line_x + $line_width}] $y \
    [expr {$line_x + $line_width + $line_channel}] [expr {$y + $line_height}]
}
