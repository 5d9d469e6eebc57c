`verilator_config
lint_off -rule UNUSEDPARAM -file "*/hse_pkg.sv"
