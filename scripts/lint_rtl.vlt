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

// scan is stitched into the bank after placement, so its scan inputs have no RTL load
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_bank.sv" -match "*'scan_in'*"

// SLVERR and DECERR both set bit 1 of a response
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_host_master.sv" -match "*m_axi_rresp*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_write_combiner.sv" -match "*m_axi_bresp*"

// each bank stage reads only its own fields of the shared operation and commit records
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_bank_*.sv" -match "*'commit'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_bank_*.sv" -match "*'stage?_op'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_bank_*.sv" -match "*'descriptor'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_bank_data_stage.sv" -match "*'hit_word'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_bank_data_stage.sv" -match "*'error_word'*"

// a writeback writes the whole line with every strobe set, so the victim buffer keeps no dirty mask
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctx_victim_buffer.sv" -match "*'evict_mask'*"
