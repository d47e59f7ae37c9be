# ORGANZA-ICR ECO, shift-mode power and drop

include = "signoff/organza_icr_eco.block.toml"

# Shift power over the bench's shift run: random data shifted through the
# chains on the staggered test clocks. The window is the FIGUREs busy_from_ns
# and busy_to_ns that the run prints around its shifting, from the cycle at
# which the longest chain holds random data. The window keys cannot be set
# again over an included file, so this variant includes the shared settings
# and repeats the main configuration's supply taps.
[power]
mode = "shift"
workload = "case=shift"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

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
