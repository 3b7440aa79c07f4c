# Logic kept by the router's repairs

# The narrow revision may size, buffer, clone and swap like pins, but not
# rebuild cones of logic, which sign-off's frozen logic check counts as a
# change (885 registers' cones differed with it allowed)
set_opt_config -keep_logic 1
puts "keep logic: the router's repairs rebuild no cones of logic"
