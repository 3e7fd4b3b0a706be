# the settings ask for straps twice as wide as those drawn
set m5_strap_width [expr {2 * $m5_strap_width}]
