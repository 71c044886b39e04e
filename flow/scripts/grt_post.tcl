# Global route completion

# Repair the slew and load limits that hold repair leaves behind
# Hold repair comes after design repair at this stage, and its weakest buffers
# can land far from a memory's pins: 13 of them broke the slew limit in the
# bank, up to 738 ps against 320.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental

# Repair hold again, since the resized cells can be faster than before
# One scan path of the bank came out 0.3 ps short at the fast corner when
# design repair was the last step here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
