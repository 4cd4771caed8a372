rtl/saltation_pkg.sv
rtl/match/engine_pkg.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/word_handshake.sv
rtl/common/async_fifo.sv
rtl/common/ram_sdp.sv
rtl/common/ecp5_cells.sv
rtl/top/clock_reset.sv
rtl/top/register_file.sv
rtl/top/host_link.sv
rtl/top/usb_fifo_port.sv
rtl/lane/can_bit_timing.sv
rtl/lane/can_fd_decoder.sv
rtl/lane/uart_decoder.sv
rtl/lane/spi_decoder.sv
rtl/lane/i2c_decoder.sv
rtl/lane/serial_lane.sv
rtl/lane/source_queue.sv
rtl/lane/source_config.sv
rtl/lane/parallel_decoder.sv
rtl/lane/trigger_input.sv
rtl/lane/probe_front.sv
rtl/lane/timestamp_sync.sv
rtl/lane/capture_sources.sv
rtl/match/ordered_merge.sv
rtl/match/stream_broadcast.sv
rtl/match/pattern_loader.sv
rtl/match/match_engine.sv
rtl/match/hit_collector.sv
rtl/match/trigger_unit.sv
rtl/match/record_path.sv
rtl/ring/sdram_phy.sv
rtl/ring/sdram_controller.sv
rtl/ring/ring_writer.sv
rtl/ring/ring_readout.sv
rtl/ring/ring_crossing.sv
rtl/ring/sdram_ring_core.sv
rtl/ring/sdram_ring.sv
rtl/saltation_top.sv
