# REPAIR AFTER GLOBAL ROUTE
# Runs as the global-route stage's post hook in place of the stage's own
# repair (SKIP_INCREMENTAL_REPAIR), so that each repair has a bound. In run 21
# the stage's own hold repair took hold from -26.1 to -14.6 ps in 890 passes
# and then made no progress for 1,200 more, with no way to stop it but to
# end the stage. What a bounded repair leaves is reported here, and the
# threshold swap after detailed routing takes up what routing adds.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set setup_passes 1000
set hold_passes 1000

proc route_changed {report} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
}

# SLEW AND CAPACITANCE with global-route parasitics
# The routed layout runs slower than these estimates (run 24: 2,670 pins
# over the slew limit after detailed routing), so the repair keeps a margin.
# The nets behind the scan ports are repaired too, with their case analysis
# lifted, because the resizer passes over nets held constant. Hold cells go
# back to their own size after the repair, which takes them for weak drivers
# inside the margin (an HB4 sized up to BUFx2 in front of a line-buffer RAM
# broke hold by 44 ps at FF).
set hold_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match HB* [[$inst getMaster] getName]] } {
    dict set hold_masters [$inst getName] [$inst getMaster]
  }
}
unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
set restored 0
dict for {name master} $hold_masters {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst ne "NULL" && [$inst getMaster] ne $master } {
    $inst swapMaster $master
    incr restored
  }
}
puts "grt repair: $restored hold cells back to their own size"
global_route -start_incremental
detailed_placement
route_changed congestion_post_repair_design.rpt

# SETUP AND HOLD
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
  -max_passes $setup_passes -verbose
# Hold repair may use the hold buffers, as after the tree (flow/cts_repair.tcl).
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes $hold_passes -verbose
detailed_placement
check_placement -verbose
route_changed congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
puts "grt repair: after bounded repair ($setup_passes setup and $hold_passes hold passes)"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
