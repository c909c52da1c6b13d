[tasks]
prove
cover
fault

[options]
prove: mode prove
cover: mode cover
cover: depth 60
fault: mode bmc
fault: depth 60
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices
fault: smtbmc yices

[script]
prove: read_slang cell_model.sv clock_mux.sv reset_sync.sv sync_2ff.sv lane_rx.sv seq_lane_props.sv --top seq_lane_props
cover: read_slang cell_model.sv clock_mux.sv reset_sync.sv sync_2ff.sv lane_rx.sv seq_lane_props.sv --top seq_lane_props
fault: read_slang -G SOFT_RESET=1 cell_model.sv clock_mux.sv reset_sync.sv sync_2ff.sv lane_rx.sv seq_lane_props.sv --top seq_lane_props

# The RTL's own assertions presume the chip's lane and step timing, which the free inputs here
# do not keep, so they are left to the testbench.
chformal -remove a:src=*_props.sv:* %n

# The multiclock preparation runs formalff again and stops on the attribute that this call
# leaves on global_clock, so the attribute is removed once the registers are converted.
formalff -clk2ff w:global_clock %co
setattr -unset replaced_by_gclk w:global_clock
prep -top seq_lane_props

[files]
cell_model.sv
../rtl/lib/clock_mux.sv
../rtl/lib/reset_sync.sv
../rtl/lib/sync_2ff.sv
../rtl/lane_rx.sv
seq_lane_props.sv
