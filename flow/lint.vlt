`verilator_config
// Shared format constants are not all used by every build
lint_off -rule UNUSEDPARAM -file "*/psx_pkg.sv"
