# FLOORPLAN
# Core 341.604 x 213.57 um (1.6:1) inside a 2.16 um margin, sized from the
# synthesized netlist for 56% utilization (see runs/).
export DIE_AREA = 0 0 345.924 217.89
export CORE_AREA = 2.16 2.16 343.764 215.73
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Buffers that ABC left are removed at the floorplan instead of a timing
# repair on ideal wires, which took over 15 minutes on the first netlist
# for no lasting gain.
export REMOVE_ABC_BUFFERS = 1

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl
