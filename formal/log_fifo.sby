[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 20
cover: mode cover
cover: depth 40

[engines]
smtbmc yices

[script]
read_slang sram_512x64.sv macro_model.sv log_writer.sv log_bank.sv log_drain.sv log_fifo_props.sv --top log_fifo_props
prep -top log_fifo_props

[files]
../rtl/lib/sram_512x64.sv
macro_model.sv
../rtl/log_writer.sv
../rtl/log_bank.sv
../rtl/log_drain.sv
log_fifo_props.sv
