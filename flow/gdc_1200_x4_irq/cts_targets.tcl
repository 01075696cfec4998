# Targets of the clock tree builder
# Without a skew limit the builder spends skew on setup. 4.0's tree, on 2.1's
# settings, had 29.7 ps of skew of its own against 2.1's 15.6 ps (39.4 and
# 23.3 ps at sign-off): its early registers were the east units (output
# packer, the line cache's lane side, the lanes' filter stages) at 264 ps and
# its late ones the curve check's gated queue slots at 305 ps (SS, routed).
# With a limit of 40 ps the builder balances the tree instead. At the tree
# stage 98% of the clk registers then lie within 18 ps of each other, against
# 28 ps in 4.0, at 4.0's median insertion. A limit of 25 ps brought them to
# 9 ps but added 20 ps of insertion, which leaves no room under the 278 ps
# target.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -max_skew 40]
