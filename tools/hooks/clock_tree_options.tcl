# Router's skew bound for the tree builder

# Bound all skew, because the tree builder otherwise spends skew on timing.
set clock_tree_options [list -max_skew $clock_max_skew]
