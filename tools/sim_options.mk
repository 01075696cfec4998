# Simulator options beyond the basic run

# Two-state run from a random start state: seed, modules that run in two states
sim_two_state = --two-state=random:$(1) $(foreach module,$(2),--two-state-module $(module))
