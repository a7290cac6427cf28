# ==========================================================================
# pins.tcl : the grade's pins at release 1.2's places
# ==========================================================================
# The grade's abstract must equal release 1.2's but for its name. The tile
# places the row bus pins by formula (flow/tall/pins.tcl), which the grade
# keeps, and leaves the other pins to the pin placer inside fixed spans,
# which put them elsewhere on the grade's placement (485 pin rectangles
# moved on f900-01's fifth layout). Those pins are placed here where release
# 1.2's pin placer put them, from flow/f900/pins_tall.tcl.

source [file join [file dirname [info script]] .. tall pins.tcl]
source [file join [file dirname [info script]] pins_tall.tcl]
