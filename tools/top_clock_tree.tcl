# Tree builder calls of the top's clock hook, with the place and route tool's own
# options: the nets behind the gates now, built of buffers alone
# since the flow's next step takes a standing tree's inverter pairs apart, and the
# register tap's tree in the flow's own call.
proc top_clock_trees {first_nets tap_net} {
  # Buffers of drive 4 and up: with the route table and the configuration copies
  # behind gates the register tap's tree had few leaves, and the tree builder's
  # chains of the smallest buffer ran slow once routed (760 ps of skew against 400).
  # Buffers 300 um apart at most: at 200 um the tree over release 1.3's placement, with
  # the spare cells, was 16 to 22 cells deep, the builder joined its far cells in
  # chains, and one register came 1.0 ns after the rest (1,165 ps of skew at the tree
  # stage); at 300 um it is 13 to 18 deep with 515 ps, and at 400 um the divider
  # register missed its aim by 0.77 ns.
  set options {-sink_clustering_size 8 -distance_between_buffers 300 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}
  clock_tree_synthesis -clk_nets $first_nets {*}$options -no_inverters
  set ::env(CTS_ARGS) [list -clk_nets $tap_net {*}$options -max_skew 0.25]
}
