# SETUP REPAIR AT PLACEMENT
# ORFS repairs only slew, capacitance and fanout in this stage. Setup is repaired here too, from
# the global positions, so that the placed design holds timing before the tree. Detailed
# placement legalizes what it moves.
global_connect
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
