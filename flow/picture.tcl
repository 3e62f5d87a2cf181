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

# VIEWS
# Display controls take effect only in a session of the viewer, so both
# views are drawn inside one. The first holds the cells, the macros with their
# obstructions and the pins on M4 to M6, without the supply straps. The second
# holds only the M9 straps, which the make rule lays lightly over the first.
set output $::env(PICTURE_OUTPUT)
file delete ${output}_cells.png ${output}_grid.png
gui::show {
  set width $::env(PICTURE_WIDTH)
  set output $::env(PICTURE_OUTPUT)

  foreach {control visible} {
    Layers/* false Layers/M4 true Layers/M5 true Layers/M6 true
    Nets/Power false Nets/Ground false Blockages/* false
    Misc/Instances/Names false Misc/Instances/Pins false Misc/Instances/Blockages true
    {Misc/Scale bar} false
  } {
    gui::set_display_controls $control visible $visible
  }
  gui::set_display_controls Instances/StdCells/* color #b0b0b0
  save_image -width $width ${output}_cells.png

  foreach {control visible} {
    Layers/M4 false Layers/M5 false Layers/M6 false Layers/M9 true
    Nets/* false Nets/Power true Nets/Ground true Instances/* false
  } {
    gui::set_display_controls $control visible $visible
  }
  save_image -width $width ${output}_grid.png
} false

# A view that could not be written is only a warning of the viewer.
foreach view {cells grid} {
  if {![file exists ${output}_$view.png]} {
    error "no ${output}_$view.png"
  }
}
