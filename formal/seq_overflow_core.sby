[tasks]
prove
fault

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
# The RTL's own assertions presume the chip's lane and step timing, which the free inputs here
# do not keep, so they are left to the testbench.
read_slang --ignore-assertions lane_step.sv lane_step_mutant.sv --top lane_step --top lane_step_mutant
proc
equiv_make -make_assert lane_step lane_step_mutant lane_step_equiv

# Both halves of the pair keep the RTL names, which a counterexample trace cannot tell apart.
setattr -unset hdlname lane_step_equiv/w:*_gold lane_step_equiv/w:*_gate

prove: read_slang cell_model.sv clock_mux.sv reset_sync.sv sync_2ff.sv lane_rx.sv seq_overflow_core_props.sv --top seq_overflow_core_props
fault: read_slang -G SOFT_RESET=1 cell_model.sv clock_mux.sv reset_sync.sv sync_2ff.sv lane_rx.sv seq_overflow_core_props.sv --top seq_overflow_core_props

# The lane's own assertion goes the same way.
chformal -remove seq_overflow_core_props a:src=*_props.sv:* %d

# The multiclock preparation runs formalff again and stops on the attribute that this call
# leaves on global_clock, so the attribute is removed once the registers are converted.
formalff -clk2ff w:global_clock %co
setattr -unset replaced_by_gclk w:global_clock
hierarchy -top seq_overflow_core_props
flatten
setundef -undriven -anyseq
prep -top seq_overflow_core_props

[files]
../rtl/lane_step.sv
$FORMAL_MUTANTS/lane_step_mutant.sv
cell_model.sv
../rtl/lib/clock_mux.sv
../rtl/lib/reset_sync.sv
../rtl/lib/sync_2ff.sv
../rtl/lane_rx.sv
seq_overflow_core_props.sv
