# SKEW BOUND
# laypnr's tree builder spends skew on data paths unless a bound is given.
# The plan holds flops and macro clock pins within 80 ps; the bound leaves
# room for the macros hung on the tree afterwards and for routing.
lappend cts_options -max_skew 40
