`verilator_config
lint_off -rule UNUSEDPARAM -file "*/hse_pkg.sv"
lint_off -file "*/seq_slvt.v"
