`verilator_config
lint_off -file "*/tb/models/ecp5_prims.v"
