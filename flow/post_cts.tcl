# port budgets after the tree
# The SDC measures port delays from the mean clock arrival, which exists only once the tree is built,
# so it is read again here before the timing repair that the stock tree step skips.
set ::clock_tree_built 1
read_sdc $::env(DEMOD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
