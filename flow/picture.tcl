# Layout pictures

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)
set width $::env(PICTURE_WIDTH)
set names {-display_option {Misc/Instances/Names false}}

if {$::env(PICTURE_ROUTES)} {
  # The routed block, wires and grid included
  save_image -width $width {*}$names $png
  puts "picture: $png"
} else {
  # Cells and macros without wires or grid
  save_image -width $width {*}$names -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $png
  puts "picture: $png"

  # The M7 straps between the reserved bands
  set grid [file rootname $png]_m7.png
  set layers {}
  foreach layer {M1 M2 M3 M4 M5 M6} {
    lappend layers -display_option [list Layers/$layer false]
  }
  save_image -width $width {*}$names -display_option {Nets/Signal false} {*}$layers $grid
  puts "picture: $grid"
}
