# BEFORE PLACEMENT REPAIR
set hook_dir [file dirname [info script]]
source [file join $hook_dir scan_enable.tcl]
source [file join $hook_dir port_buffers.tcl]
source [file join $hook_dir fanout_trees.tcl]
