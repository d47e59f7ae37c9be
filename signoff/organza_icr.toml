include = "signoff/organza_icr.block.toml"

# Speed grade of release 2.0: the core clock at 160 MHz, within the longest
# period of the locked limits
[[goal]]
figure = "period_ns"
max = 6.25

# Functional power over the sustained workload, from the first complete frame
# to the last result word: the run +case=sustained +duty=100, four passes with
# both signals at the reference gain of 100 and the input offered faster than
# the core takes it, so the core never waits.
[power]
workload = "case=sustained,duty=100"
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
