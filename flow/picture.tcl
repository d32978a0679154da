# Layout pictures

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)
set quiet {-display_option {Misc/Instances/Names false} -display_option {Nets/Signal false}}

# Cells and macros without the grid
save_image -width 1600 {*}$quiet -display_option {Nets/Power false} -display_option {Nets/Ground false} $png
puts "picture: $png"

# The M7 straps between the reserved bands
set grid [file rootname $png]_m7.png
set layers {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  lappend layers -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$quiet {*}$layers $grid
puts "picture: $grid"
