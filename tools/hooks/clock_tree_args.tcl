# Skew and slew aims of the tree builder, and buffers only.
lappend clock_tree_args -no_inverters -max_skew 25 -max_slew 60
