# options of the router's own, outside OpenROAD's command set

# the tree builder spends skew on timing unless it is bounded
proc clock_tree_options {} {
  list -max_skew $::clock_max_skew -max_slew $::clock_max_slew
}

# repair also buffers the ports that case analysis holds
proc repair_design_options {} {
  list -case_ports
}
