# Placement picture of the top

read_db $::env(IMAGE_ODB)

# Draw cells, macros and pins without the supply grid, which hides the rows
puts "Writing $::env(IMAGE_PNG)"
save_image -width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400 }] \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list "Misc/Scale bar" true] \
  $::env(IMAGE_PNG)
