`verilator_config

// Behavioural primitive models: edge processes keep their own state and
// compute event times with blocking assignments, and they accept every port
// and parameter of the Yosys black box whether or not the model uses it.
lint_off -rule BLKSEQ -file "*tb/models/*"
lint_off -rule UNUSEDPARAM -file "*tb/models/*"
lint_off -rule UNUSEDSIGNAL -file "*tb/models/*"

// The PLL model waits for edge times computed at run time.
lint_off -rule ZERODLY -file "*tb/models/EHXPLLL.sv"

// The shared package holds constants for every core, so any one core leaves
// most of them unused.
lint_off -rule UNUSEDPARAM -file "*rtl/common/amber_pkg.sv"
