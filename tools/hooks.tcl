# Settings of laypnr's own, for every layout stage

# Registers are never copied and repairs rebuild logic only from a cone's own leaves, so that the equivalence
# check pairs every register and finds the logic again.
set_opt_config -copy_registers off -keep_cones 1
