# options of the router's own, beyond OpenROAD's, that the flow's commands take

# the tree builder spends skew on timing unless a bound holds it
set clock_tree_options [list -max_skew $clock_skew_bound]
