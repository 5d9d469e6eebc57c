# FLOORPLAN
# Core 333.72 x 208.44 um (6,180 sites by 772 rows, 1.601:1) inside a 2.16 um
# margin: 56% utilization of a core holding run 12's final 28,625 um2 of cells
# and taps plus 3% for tree and hold cells, and 9,502 um2 of macros, which
# needs 69,617 um2; this is the largest 1.6:1 outline on the site grid whose
# die (338.04 x 212.76 um = 71,921 um2) stays within 72,000 um2.
export DIE_AREA = 0 0 338.04 212.76
export CORE_AREA = 2.16 2.16 335.88 210.6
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
