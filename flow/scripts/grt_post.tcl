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
# design repair was the last step here. This pass mends only what fell below
# a small margin, with the weakest hold buffer barred, because nothing
# repairs slew after it: at the full margin it added 1,094 buffers for
# three endpoints, and five of them broke the limit at the bank's memory pins.
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 2
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
detailed_placement
global_route -end_incremental

# Repair the few slew faults that the second pass leaves at memory pins
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
