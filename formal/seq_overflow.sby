[tasks]
prove
cover
fault

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 8
fault: mode bmc
fault: depth 8

[engines]
smtbmc yices

[script]
# The RTL's own assertions presume the chip's lane and step timing, which the free inputs here
# do not keep, so they are left to the testbench.
read_slang --ignore-assertions lane_step.sv lane_step_mutant.sv --top lane_step --top lane_step_mutant
proc
equiv_make -make_assert lane_step lane_step_mutant lane_step_equiv

# Both halves of the pair keep the RTL names, which a counterexample trace cannot tell apart.
setattr -unset hdlname lane_step_equiv/w:*_gold lane_step_equiv/w:*_gate

prove: read_slang seq_overflow_props.sv --top seq_overflow_props
cover: read_slang seq_overflow_props.sv --top seq_overflow_props
fault: read_slang -G OVERFLOW_HOLDS=0 seq_overflow_props.sv --top seq_overflow_props
hierarchy -top seq_overflow_props
flatten
setundef -undriven -anyseq
prep -top seq_overflow_props

[files]
../rtl/lane_step.sv
$FORMAL_MUTANTS/lane_step_mutant.sv
seq_overflow_props.sv
