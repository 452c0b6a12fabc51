# laypnr's tree builder spends skew on timing unless -max_skew bounds it, which doubled the
# hold buffers here. -no_inverters keeps every level of the tree in the port's polarity.
set clock_tree_options [list -max_skew $clock_max_skew -no_inverters]
