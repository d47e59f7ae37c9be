# ORGANZA-ICR shift-mode power and drop

include = "signoff/organza_icr.toml"

# Shift power over the bench's shift run: random data shifted through the
# chains on the staggered test clocks. The window is the FIGUREs busy_from_ns
# and busy_to_ns that the run prints around its shifting.
[power]
mode = "shift"
workload = "case=shift"
