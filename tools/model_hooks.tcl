# Layout tool options of the timing-model sessions

# Time each input of a cell on its own
# By default the layout tool's timer takes inputs that switch together, such as the two inputs of an
# a22oi fed from a net and its inverse, as one event, and reads such an arc up to 28 ps faster than
# OpenROAD and sign-off do. The models' hold at ahb_hsel was 14 to 32 ps pessimistic for it.
proc model_timer_hook {} {
    set_joint_inputs 0
}
