source $::env(BLOCK_SDC)

# Repair keeps every net well inside the cells' own slew limit of 2.5 ns at the slow
# corner, since a long net extracts up to 40% slower than the flow estimates it.
set_max_transition 1.2 [current_design]
