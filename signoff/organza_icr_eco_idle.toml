# ORGANZA-ICR ECO, power and drop while the core waits for a frame

include = "signoff/organza_icr_eco.block.toml"

# Functional power while the core waits for a frame, in the bench run
# case=workload,duty=80,nostall with its input duty lowered to 60%. The
# window is release 1.1's, in the wait after frame 1 (signoff/organza_icr_idle.toml
# gives its derivation). signoff/own/idle_window.py checks on the ECO's own
# run that the pass sequencer is idle throughout the window. The window keys cannot be set
# again over an included file, so this variant includes the block settings
# and repeats the main configuration's supply taps.
[power]
workload = "case=workload,duty=80,nostall +duty=60"
from_ns = 274000
to_ns = 306000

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
