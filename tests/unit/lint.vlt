`verilator_config
lint_off -file "/opt/pdk/*"
