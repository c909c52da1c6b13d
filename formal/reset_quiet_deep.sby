[tasks]
prove
record
flags

[options]
prove: mode prove
prove: depth 12
record: mode bmc
record: depth 16
flags: mode bmc
flags: depth 16

[engines]
smtbmc yices

[script]
prove: read_slang log_drain.sv seq_decode.sv site_reduce.sv reset_quiet_deep_props.sv --top reset_quiet_deep_props
record: read_slang -G RECORD_EDGES=7 log_drain.sv seq_decode.sv site_reduce.sv reset_quiet_deep_props.sv --top reset_quiet_deep_props
flags: read_slang -G FLAG_EDGES=10 log_drain.sv seq_decode.sv site_reduce.sv reset_quiet_deep_props.sv --top reset_quiet_deep_props
prep -top reset_quiet_deep_props

[files]
../rtl/log_drain.sv
../rtl/seq_decode.sv
../rtl/site_reduce.sv
reset_quiet_deep_props.sv
