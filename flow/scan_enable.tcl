# SCAN ENABLE
# buffer_ports leaves scan_en alone, because the functional constraints hold
# it by case analysis, and repair_design skips a net that case analysis
# holds. Both would leave the port's 43,000 loads on one wire. A buffer goes
# at the port, and the case analysis is lifted for this step only, so that
# repair_design builds the tree. This step writes no constraints, and the
# next one reads them again with scan_en held.
set block [ord::get_db_block]
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]]
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx4_ASAP7_75t_L \
  -buffer_name scan_en_port_buffer -net_name scan_en_loads -location [list $x $y]
unset_case_analysis [get_ports scan_en]
