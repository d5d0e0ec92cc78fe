# The tree builder trades skew for timing unless its skew is bounded. Unbounded, core_clk
# skew reached 116 ps, insertion 351 ps and tx1_clk 431 ps at the slow corner. Bounded at
# 50 ps, one placement's routed core tree reached 355 ps of insertion at SS; at 40 ps the
# same placement routed at 349.7 ps.
set builder_limits {-max_skew 40}
