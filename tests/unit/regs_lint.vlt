`verilator_config

// The package holds constants for every unit, so most are unused by any one of them.
lint_off -rule UNUSEDPARAM -file "*bpe_pkg.sv"
