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
read_slang sram_1024x64.sv macro_model_1024.sv log_writer.sv log_bank.sv log_drain.sv log_fifo_deep_props.sv --top log_fifo_deep_props
prep -top log_fifo_deep_props
setundef -undriven -anyseq

[files]
../rtl/lib/sram_1024x64.sv
macro_model_1024.sv
../rtl/log_writer.sv
../rtl/log_bank.sv
../rtl/log_drain.sv
log_fifo_deep_props.sv
