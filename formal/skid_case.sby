[tasks]
prove
cover

[options]
prove: mode bmc
prove: depth 2
cover: mode cover
cover: depth 2
multiclock on

[engines]
smtbmc yices

[script]
read_slang cell_model.sv clock_mux.sv clock_delay.sv reset_sync.sv out_stage.sv skid_case_props.sv --top skid_case_props

# The multiclock preparation runs formalff again and stops on the attribute that this call
# leaves on global_clock, so the attribute is removed once the registers are converted.
formalff -clk2ff w:global_clock %co
setattr -unset replaced_by_gclk w:global_clock
prep -top skid_case_props

[files]
cell_model.sv
../rtl/lib/clock_mux.sv
../rtl/lib/clock_delay.sv
../rtl/lib/reset_sync.sv
../rtl/out_stage.sv
skid_case_props.sv
