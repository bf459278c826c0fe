# Tree builder calls of the top's clock hook, with the place and route tool's own
# options: the nets behind the gates now, built of buffers alone
# since the flow's next step takes a standing tree's inverter pairs apart, and the
# register tap's tree in the flow's own call.
proc top_clock_trees {first_nets tap_net} {
  set options {-sink_clustering_size 8 -distance_between_buffers 200}
  clock_tree_synthesis -clk_nets $first_nets {*}$options -no_inverters
  set ::env(CTS_ARGS) [list -clk_nets $tap_net {*}$options -max_skew 0.25]
}
