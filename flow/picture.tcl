# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# IMAGE
# At this scale the supply grid would cover everything else, so it is left out. The placed picture shows
# cells, SRAMs and pads alone. The routed one adds the signal and clock wires.
# The wires would hide the SRAMs, so the routed picture draws them dim on Metal2 to Metal5 and fills the SRAMs
# (green), pads and bond pads (magenta) over them. Colours and highlights take effect only inside a viewer
# session, so that drawing runs in one that ends with the image. At 573 px wide the die is 700 px tall.
proc draw_routed {} {
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls Misc/Instances/Names visible false
  gui::set_display_controls Layers/Metal1 visible false
  foreach layer {Metal2 Metal4} {
    gui::set_display_controls Layers/$layer color "#60789a"
  }
  foreach layer {Metal3 Metal5} {
    gui::set_display_controls Layers/$layer color "#808080"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    switch -glob -- [[$inst getMaster] getType] {
      BLOCK {
        gui::highlight_inst [$inst getName] 0
      }
      PAD_SPACER {}
      PAD* - COVER {
        gui::highlight_inst [$inst getName] 3
      }
    }
  }
  save_image -width 573 $::env(PICTURE_FILE)
}

# The viewer only warns when it cannot write the image, so an old image is removed first and a missing one
# stops the run.
file delete -force $::env(PICTURE_FILE)
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
if {$wires} {
  gui::show draw_routed false
} else {
  save_image -width 1200 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_FILE)
}
if {![file exists $::env(PICTURE_FILE)]} {
  error "no image written to $::env(PICTURE_FILE)"
}
