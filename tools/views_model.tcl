# The router times the inputs of a gate that carry one signal as switching together,
# which OpenSTA, the top level's timer and sign-off's, does not. Left on, it put 8.6 ps
# of the ring inputs' hold table at SS into one AO33 arc, so the model is written
# with each input timed alone.
set_joint_inputs 0
