# ORGANZA-ICR ECO, power and drop in the highest-power phase

include = "signoff/organza_icr_eco.block.toml"

# Functional power over the desired detection of the second pass of frame 2
# in the sustained workload run, the phase with the highest mean power in the power
# sampling record. The bench prints its edges as FIGUREs peak_from_ns and
# peak_to_ns. The window keys cannot be set again over an included file, so
# this variant includes the shared settings and repeats the main
# configuration's supply taps.
[power]
workload = "case=sustained,duty=100"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# Supply taps on TopMetal1, five per net on the north and south edges, as
# the power grid stage places them (its power_taps.toml)
sources.VDD = [
  ["TopMetal1", 277.20, 10.00],
  ["TopMetal1", 277.20, 1634.30],
  ["TopMetal1", 761.04, 10.00],
  ["TopMetal1", 761.04, 1634.30],
  ["TopMetal1", 1244.88, 10.00],
  ["TopMetal1", 1244.88, 1634.30],
  ["TopMetal1", 1728.72, 10.00],
  ["TopMetal1", 1728.72, 1634.30],
  ["TopMetal1", 2212.56, 10.00],
  ["TopMetal1", 2212.56, 1634.30],
]
sources.VSS = [
  ["TopMetal1", 307.44, 10.00],
  ["TopMetal1", 307.44, 1634.30],
  ["TopMetal1", 791.28, 10.00],
  ["TopMetal1", 791.28, 1634.30],
  ["TopMetal1", 1275.12, 10.00],
  ["TopMetal1", 1275.12, 1634.30],
  ["TopMetal1", 1758.96, 10.00],
  ["TopMetal1", 1758.96, 1634.30],
  ["TopMetal1", 2242.80, 10.00],
  ["TopMetal1", 2242.80, 1634.30],
]
