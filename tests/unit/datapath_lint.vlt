`verilator_config

// The package holds constants for every unit, so most are unused by any one of them.
lint_off -rule UNUSEDPARAM -file "*bpe_pkg.sv"

// Assertions sample rst_n in their disable condition, which is not a synchronous reset.
lint_off -rule SYNCASYNCNET -file "*bpe_datapath.sv" -match "*rst_n*"
