../rtl/core/roc_pkg.sv
../rtl/common/roc_async_fifo.sv
../rtl/common/roc_crossing_reset.sv
../rtl/common/roc_reset_sync.sv
../rtl/common/roc_sync.sv
../rtl/wrap/roc_clock_divider.sv
../rtl/wrap/roc_clock_gate.sv
../rtl/wrap/roc_sram_2p.sv
../rtl/core/crossbar/roc_crossbar.sv
../rtl/core/crossbar/roc_crossbar_arbiter.sv
../rtl/core/crossbar/roc_crossbar_engine.sv
../rtl/core/crossbar/roc_crossbar_group.sv
../rtl/core/lanes/roc_crc32.sv
../rtl/core/lanes/roc_enc8b10b.sv
../rtl/core/lanes/roc_lane_framer.sv
../rtl/core/lanes/roc_lane_map.sv
../rtl/core/lanes/roc_lane_registers.sv
../rtl/core/lanes/roc_lanes.sv
../rtl/core/lanes/roc_slot_buffer.sv
../rtl/core/roc_core.sv
../rtl/core/store/roc_frame_bank.sv
../rtl/core/store/roc_frame_store.sv
../rtl/shell/host/roc_host.sv
../rtl/shell/host/roc_host_bridge.sv
../rtl/shell/host/roc_host_fifo.sv
../rtl/shell/host/roc_host_registers.sv
../rtl/shell/host/roc_register_crossing.sv
../rtl/shell/host/roc_trace.sv
../rtl/shell/host/roc_usb_fifo.sv
../rtl/shell/lane/roc_lane_gearbox.sv
../rtl/shell/lane/roc_lane_tx.sv
../rtl/shell/link/roc_eye_memory.sv
../rtl/shell/link/roc_link_domain.sv
../rtl/shell/link/roc_link_receiver.sv
../rtl/shell/link/roc_link_sequencer.sv
../rtl/shell/roc_clocking.sv
../rtl/shell/roc_edge_clock_start.sv
../rtl/shell/roc_top.sv
