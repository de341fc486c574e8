# expect: hoverla_shp_fast.lib is missing or empty
# args: --only timing
# a hand-off folder without the fast timing model
rm "$1/hoverla_shp_fast.lib"
