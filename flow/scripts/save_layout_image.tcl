# Layout picture

read_db $::env(ODB)

# Write 1,600 pixels across the die without the supply wires
save_image -width 1600 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Blockages} true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE)
puts "image: $::env(IMAGE)"
