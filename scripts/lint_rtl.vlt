`verilator_config

// the package holds widths for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/ctx_pkg.sv"

// inputs that the interface manual declares ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_cache.sv" -match "*s_axil_awprot*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_cache.sv" -match "*s_axil_arprot*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_register_block_slave.sv" -match "*s_axil_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_register_block_slave.sv" -match "*s_axil_araddr*"

// every writable register field is in byte 0
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_register_block_slave.sv" -match "*s_axil_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_register_block_slave.sv" -match "*s_axil_wstrb*"
