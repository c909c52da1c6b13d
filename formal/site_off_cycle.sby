[tasks]
standard
deep
cover

[options]
standard: mode prove
deep: mode prove
cover: mode cover
cover: depth 8

[engines]
standard: abc pdr
deep: abc pdr
cover: smtbmc yices

[script]
standard: read_slang csr.sv log_writer.sv site_off_cycle_props.sv --top site_off_cycle_props
cover: read_slang csr.sv log_writer.sv site_off_cycle_props.sv --top site_off_cycle_props
deep: read_slang -D TEST_MODE_AT_USE -G ADDRESS_BITS=10 csr.sv log_writer.sv site_off_cycle_props.sv --top site_off_cycle_props
prep -top site_off_cycle_props

[files]
../rtl/csr.sv
../rtl/log_writer.sv
site_off_cycle_props.sv
