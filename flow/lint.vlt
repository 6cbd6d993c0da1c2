`verilator_config

// Skip the style rules in behavioural models of vendor primitives
lint_off -file "*tb/primitives/*"
lint_off -rule ZERODLY -file "*tb/primitives/*"
