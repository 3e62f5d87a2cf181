set platform $::env(PLATFORM_DIR)
source $::env(MEMORY_LIST)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $memory_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Display controls take effect only in a session of the viewer. The view
# holds the cells, the macro outlines and the pin markers on the die edges,
# without wiring, supply straps or physical cells, so that the macro row, the
# PLOAMu macro, the pin edges and the standard-cell area can be told apart.
set output $::env(PICTURE_OUTPUT)
file delete ${output}_cells.png
gui::show {
  set width $::env(PICTURE_WIDTH)
  set output $::env(PICTURE_OUTPUT)
  gui::fit

  gui::set_display_controls "*" visible false
  foreach control {Layers/* Nets/* Instances/* {Shape Types/*} {Misc/Scale bar}} {
    gui::set_display_controls $control visible true
  }
  foreach control {Nets/Power Nets/Ground Instances/Physical/* {Shape Types/Routing/*} Misc/Instances/*} {
    gui::set_display_controls $control visible false
  }
  save_image -width $width ${output}_cells.png
} false

# A view that could not be written is only a warning of the viewer.
if {![file exists ${output}_cells.png]} {
  error "no ${output}_cells.png"
}
