[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang cell_model.sv clock_mux.sv clock_delay.sv reset_sync.sv out_stage.sv out_stage_release.sv skid_equiv_props.sv --top skid_equiv_props

# The multiclock preparation runs formalff again and stops on the attribute that this call
# leaves on global_clock, so the attribute is removed once the registers are converted.
formalff -clk2ff w:global_clock %co
setattr -unset replaced_by_gclk w:global_clock
prep -top skid_equiv_props

[files]
cell_model.sv
../rtl/lib/clock_mux.sv
../rtl/lib/clock_delay.sv
../rtl/lib/reset_sync.sv
../rtl/out_stage.sv
../rtl/out_stage_release.sv
skid_equiv_props.sv
