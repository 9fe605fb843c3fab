# cbr_tile timing repair after the clock tree

# Time the ports from the built tree
# The flow has dropped SDC_FILE by this stage, so the path comes in as
# TILE_SDC. The port budgets then count from a register at the mean clock
# arrival, which keeps the insertion delay out of input hold.
set ::clock_tree_built 1
source $::env(TILE_SDC)
puts "cts.tcl: port budgets from [get_full_name [lindex [at_mean_arrival clk] end]]"

# Repair setup and hold on the propagated clock
estimate_parasitics -placement
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
