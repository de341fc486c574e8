read_db $::env(CHECK_ODB)

# cells, macros and blockages; the supply straps would hide them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages true} $::env(IMAGE)
