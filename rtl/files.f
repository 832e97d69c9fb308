# RTL sources of the card, in dependency order
rtl/link/sync_bits.v
rtl/link/reset_sync.v
rtl/link/crc32_word.v
rtl/link/link_capture.v
rtl/link/link_align.v
rtl/link/link_rx.v
rtl/link/link_framer.v
rtl/link/record_fifo.v
rtl/link/clock_monitor.v
rtl/merge/secded_enc.v
rtl/merge/secded_dec.v
rtl/merge/run_buffer.v
rtl/merge/merge_leaf_ram.v
rtl/merge/merge_queue_ram.v
rtl/merge/merge_engine.v
rtl/merge/merge_tree.v
rtl/lane/lut_fifo.v
rtl/lane/bitonic16.v
rtl/lane/merge2_stream.v
rtl/lane/run_former.v
rtl/lane/fold.v
rtl/lane/result_framer.v
rtl/lane/status_tx.v
rtl/lane/lane_ctrl.v
rtl/lane/lane.v
rtl/host/frame_fifo.v
rtl/host/mac_rx.v
rtl/host/mac_tx.v
rtl/host/rgmii_io.v
rtl/host/control_buffer.v
rtl/host/host_if.v
rtl/host/gatherer.v
rtl/host/reg_bank.v
rtl/host/flash_ctrl.v
rtl/host/host_top.v
rtl/top/card_core.v
rtl/top/card_top.v
