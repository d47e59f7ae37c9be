# Picture of the routed design

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [macro_view $master .lef]
}
read_def $::env(LAYOUT_DIR)/final.def

# Show the signal layers over the cells. Without a window save_image takes
# one display option, so the supply nets and fill are left in.
save_image -width 800 -display_option {Layers/TopMetal* false} $::env(PICTURE)
