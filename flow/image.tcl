read_db $::env(CHECK_ODB)

# cells, macros and blockages; the supply straps would hide them
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages true} $::env(IMAGE)
