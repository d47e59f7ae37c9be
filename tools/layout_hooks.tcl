# Layout program hooks

# Estimate wires from the extraction rules, so that the clock tree and the
# repairs see the delays that extraction will give
proc hook_wire_estimates {} {
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

# Keep each clock multiplexer whole, and bound the skew that the tree builder
# may spend on timing
proc hook_tree_options {} {
  return {-no_gate_clones -max_skew 0.1}
}
