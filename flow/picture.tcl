# Picture of the placed design

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [macro_view $master .lef]
}
read_def $::env(LAYOUT_DIR)/placed.def

# Draw cell and macro outlines only. Without a window save_image takes one
# display option, so the metal layers are hidden as a whole.
save_image -width 800 -display_option {Layers/* false} $::env(PICTURE)
