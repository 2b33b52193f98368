`verilator_config
lint_off -rule UNUSEDPARAM -file "*psx_pkg.sv"
