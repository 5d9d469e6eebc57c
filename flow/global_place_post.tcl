# CLOCK CONTROLLERS, SCAN CHAINS AND CHECKS
# The placement hook takes one script.
set here [file dirname [info script]]
source $here/controllers.tcl
source $here/scan_stitch.tcl
source $here/placed_check.tcl
