`verilator_config
// Lint waivers for the RTL, each an intended open pin or unread bit
lint_off -rule PINCONNECTEMPTY -file "*rtl/sram_queue.sv" -match "*dout0*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/bullhead_rpd.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/bullhead_rpd.sv" -match "*snapshot_ready*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/bullhead_rpd.sv" -match "*snapshot_done*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dispatch.sv" -match "*head_word*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/apb_registers.sv" -match "*pwdata*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/sram_ring.sv" -match "*dout0*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/sram_plane.sv" -match "*dout0*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/handshake_crossing.sv" -match "*test_enable*"
