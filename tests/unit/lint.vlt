`verilator_config
lint_off -file "/opt/pdk/*"
lint_off -file "*/tests/models/*"
// assertions are qualified by the reset that clears the flops asynchronously
lint_off -rule SYNCASYNCNET
