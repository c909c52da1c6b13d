rtl/lib/clock_delay.sv
rtl/lib/clock_gate.sv
rtl/lib/clock_mux.sv
rtl/lib/pad_buffer.sv
rtl/lib/reset_sync.sv
rtl/lib/sync_2ff.sv
rtl/lib/sram_512x64.sv
rtl/lane_rx.sv
rtl/lane_step.sv
rtl/seq_decode.sv
rtl/align.sv
rtl/site_reduce.sv
rtl/pin_locate.sv
rtl/site_locate.sv
rtl/log_writer.sv
rtl/log_bank.sv
rtl/log_drain.sv
rtl/out_stage.sv
rtl/spi_target.sv
rtl/csr.sv
rtl/collagen_core.sv
rtl/collagen_chip.sv
