`verilator_config
// Lint waivers for the whole design

// Unused outputs of primitives and units are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/comb_top.sv"

// Shared constants need not all be used by every build
lint_off -rule UNUSEDPARAM -file "*rtl/comb_pkg.sv"

// Synchronizer flops start from their power-up value before any reset
// exists, and domain resets also reach the asynchronous RST of I/O cells
lint_off -rule PROCASSINIT -file "*rtl/top/comb_*synchronizer.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/top/comb_reset_synchronizer.sv"

// The primitive models mirror every port and parameter of the real cells,
// and they keep real-valued timing state in blocking assignments
lint_off -rule BLKSEQ -file "*sim/ecp5/*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5/*"
lint_off -rule PROCASSINIT -file "*sim/ecp5/*"
lint_off -rule ZERODLY -file "*sim/ecp5/*"
