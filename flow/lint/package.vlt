`verilator_config
// the shared package holds constants for every core
lint_off -rule UNUSEDPARAM -file "*rtl/common/amber_pkg.sv"
