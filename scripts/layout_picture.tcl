# Layout picture

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layout
puts "picture: reading $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $def_file

# Draw cells, macros and pins without the wiring
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false}
lappend options -display_option {Instances/Physical/*/* false}

# Save
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $png_file
if {![file exists $png_file]} {
  error "no picture written"
}
puts "picture: wrote $png_file"
