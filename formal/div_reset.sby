[tasks]
prove
fault

[options]
prove: mode prove
fault: mode bmc
fault: depth 40
multiclock on

[engines]
prove: abc pdr
fault: smtbmc yices

[script]
read_slang cell_model.sv clock_mux.sv clock_delay.sv reset_sync.sv reset_sync_mutant.sv out_stage.sv out_stage_mutant.sv --top out_stage --top out_stage_mutant --top reset_sync
miter -equiv -flatten -make_assert out_stage out_stage_mutant out_stage_miter
prove: read_slang div_reset_props.sv --top div_reset_props
fault: read_slang -G QUIET_EDGES=2 div_reset_props.sv --top div_reset_props

# The multiclock preparation runs formalff again and stops on the attribute that this call
# leaves on global_clock, so the attribute is removed once the registers are converted.
formalff -clk2ff w:global_clock %co
setattr -unset replaced_by_gclk w:global_clock
hierarchy -top div_reset_props
flatten
prep -top div_reset_props

[files]
cell_model.sv
../rtl/lib/clock_mux.sv
../rtl/lib/clock_delay.sv
../rtl/lib/reset_sync.sv
$FORMAL_MUTANTS/reset_sync_mutant.sv
../rtl/out_stage.sv
$FORMAL_MUTANTS/out_stage_mutant.sv
div_reset_props.sv
