# Layout picture of a DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Scale the longer side of the die to about 800 pixels
set die [[ord::get_db_block] getDieArea]
set longest [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
set resolution [expr {$longest / 800.0}]

# Draw cells, macros and pins without the supply grid and the taps
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_FILE)
puts "image: $::env(IMAGE_FILE)"
