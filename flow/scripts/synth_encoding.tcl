# State registers keep their RTL encoding
# Yosys would recode the sequencer's pass and period_groups one-hot in the first synth run of
# hierarchical synthesis, which takes no SYNTH_ARGS, so -nofsm cannot stop it. The comparison with
# the RTL then finds no partner for them, nor for the registers that they control.
setattr -set fsm_encoding {"none"} w:*
