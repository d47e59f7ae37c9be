# ORGANZA-ICR ECO, density rules on the filled GDS

include = "signoff/organza_icr_eco.block.toml"

# The kit's density rules over the whole die, on the same GDS as the main
# configuration. TopMetal2 is the chip's layer, so TM2.c is listed as open
# for this configuration alone.
[decks]
density = true
