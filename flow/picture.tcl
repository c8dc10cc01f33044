# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out taps and fill, and what the level names
set options {}
foreach item [concat {Instances/Physical/*} $::env(PICTURE_HIDE)] {
  lappend options -display_option [list $item false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
