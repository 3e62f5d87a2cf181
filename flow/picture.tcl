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
# Cells, macros and pins only. At this scale the supply straps and the M7
# blockages would cover everything.
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M7 Misc/Instances/Blockages} {
  lappend hidden -display_option [list $control false]
}
lappend hidden -display_option [list "Heat Maps/Placement Density" true]
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
