# Timing repair on the built tree
# This is a session of its own because OpenSTA crashes when the SDC is read a second time
# once parasitics exist (set_load on the supply ports).
source [file dirname [info script]]/backend.tcl

load_stage 4_1_tree
read_timing
estimate_parasitics -placement
report_stage 4_1_tree

# Repair on the tree
# Both corners are loaded, so setup is repaired against SS and hold against FF. The hold
# margin covers the step from estimated to extracted wires.
# Capped, because a clock-gate enable that repair cannot reach held it for hundreds of
# passes on one endpoint while the rest waited.
repair_timing -setup -repair_tns 100 -max_iterations 150 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement
estimate_parasitics -placement

report_stage 4_cts
save_stage 4_cts
