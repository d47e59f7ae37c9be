# ORGANZA-ICR power and drop while the core waits for a frame

include = "signoff/organza_icr.block.toml"

# Functional power while the core waits for a frame, in the bench run
# case=workload,duty=80,nostall with its input duty lowered to 60%. A frame
# then takes about 102,400 ns to arrive and 9,422 core cycles (67,273 ns) to
# decode, so the core waits for each frame while the other bank fills. The
# window lies in the wait after frame 1, from 1,048 ns after its status packet
# to 1,023 ns before the last beat of frame 2 is taken (the bench prints these
# at 272,951.5 and 307,023.3 ns). The bench prints no FIGURE for it, so it is
# given as times, and signoff/own/idle_window.py shows that the pass sequencer
# is idle throughout. The window keys cannot be set again over an included
# file, so this variant includes the block settings and repeats the main
# configuration's supply taps.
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
