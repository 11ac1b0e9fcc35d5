# options of the router's own, beyond OpenROAD's, that the flow's commands take

# the tree builder spends skew on timing unless a bound holds it
set clock_tree_options [list -max_skew $clock_skew_bound]

# hold repair pads ends that already meet the margin, for coupling and variation, which the flow's measured margins
# cover; this keeps it to the ends that miss
set hold_repair_options [list -hold_missed_only]
