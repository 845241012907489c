`verilator_config

// The package holds constants for every unit, so most are unused by any one of them.
lint_off -rule UNUSEDPARAM -file "*bpe_pkg.sv"

// Scan chains are stitched after synthesis, so scan_in has no load in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/bpe.sv" -match "*scan_in*"

// Assertions in several units sample the core reset in their disable condition.
lint_off -rule SYNCASYNCNET -file "*rtl/bpe.sv" -match "*core_rst_n*"
