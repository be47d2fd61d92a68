# Layout picture

read_db $::env(ODB)

# Frame the whole die, or the window in IMAGE_AREA (x0 y0 x1 y1 in um)
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
}

# Write 1,600 pixels across without the supply wires
save_image -width 1600 {*}$area \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Blockages} true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE)
puts "image: $::env(IMAGE)"
