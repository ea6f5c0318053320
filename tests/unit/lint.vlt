`verilator_config
lint_off -file "/opt/pdk/*"
lint_off -file "*/tests/models/*"
// assertions are qualified by the reset that clears the flops asynchronously
lint_off -rule SYNCASYNCNET
// a reset synchronizer's last stage is brought out only where a level of the reset is needed
lint_off -rule PINCONNECTEMPTY -file "*/rtl/*" -match "*'rst_sync_n'"
