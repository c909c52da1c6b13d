[tasks]
prove
cover
early

[options]
prove: mode prove
cover: mode cover
cover: depth 60
early: mode prove
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices
early: abc pdr

[script]
prove: read_slang cell_model.sv clock_mux.sv clock_delay.sv reset_sync.sv out_stage.sv skid_no_loss_props.sv --top skid_no_loss_props
cover: read_slang cell_model.sv clock_mux.sv clock_delay.sv reset_sync.sv out_stage.sv skid_no_loss_props.sv --top skid_no_loss_props
early: read_slang -G SEES_WRITE=1 cell_model.sv clock_mux.sv clock_delay.sv reset_sync.sv out_stage.sv skid_no_loss_props.sv --top skid_no_loss_props

# The multiclock preparation runs formalff again and stops on the attribute that this call
# leaves on global_clock, so the attribute is removed once the registers are converted.
formalff -clk2ff w:global_clock %co
setattr -unset replaced_by_gclk w:global_clock
prep -top skid_no_loss_props

[files]
cell_model.sv
../rtl/lib/clock_mux.sv
../rtl/lib/clock_delay.sv
../rtl/lib/reset_sync.sv
../rtl/out_stage.sv
skid_no_loss_props.sv
