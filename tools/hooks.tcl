# Settings of laypnr's own, for every layout stage

# Registers are never copied and repairs rebuild logic only from a cone's own leaves, so that the equivalence
# check pairs every register and finds the logic again.
set_opt_config -copy_registers off -keep_cones 1

# The tree builder's own options: a bound on the skew of each tree below a clock gate, and the clock slew aimed at
# on register pins at SS (ps). An aim of 85 ps let it drive 25 fF from a BUFx4 in the middle of a tree and build
# five levels for the relay registers of bank 0, whose mean arrival then came out 37 ps later than the other
# gates' (run 18); at 60 ps the latest gate's estimate fell from 356.8 to 319.4 ps.
set ::tool_options(clock_tree_synthesis) {-max_skew 30 -max_slew 60}

# laypnr times a gate whose inputs carry one signal as if those inputs switched together, which adds delay (5.2 ps
# on one AO332x1 at SS); the sign-off timer takes them one by one. Optimizing stages keep that pessimism. Stages
# that report or hand off timing set ::timing_as_signoff before they open the design, and are timed as sign-off
# times them.
if {[info exists ::timing_as_signoff]} {
    set_joint_inputs 0
}
