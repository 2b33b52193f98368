`verilator_config
// Cell models and the subsystem stub are test models, not RTL
lint_off -file "*tb/ecp5/*"
lint_off -file "*psx_subsys_stub.sv"
// The shared package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*psx_pkg.sv"
// Unused outputs of shared cells are left open by name
lint_off -rule PINCONNECTEMPTY
// Timing warnings of the cell models are not covered by the file waiver
lint_off -rule INITIALDLY -file "*tb/ecp5/*"
lint_off -rule ZERODLY -file "*tb/ecp5/*"
// The register bridge reads the released core reset as a level to refuse accesses during reset
lint_off -rule SYNCASYNCNET
