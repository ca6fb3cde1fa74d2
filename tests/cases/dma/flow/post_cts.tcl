# port budgets follow the built tree, so read the constraints again before repair
set ::clock_tree_built 1
source $::env(DMA_SDC)
repair_timing_helper
detailed_placement
