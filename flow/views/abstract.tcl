# Tile abstract for the top

set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $view_db

# The raw abstract has the pins and supply pins as the tile's database holds
# them. abstract_obs.py then obstructs M1 to M6 around them.
write_abstract_lef $view_dir/rqd_tile.raw.lef

puts "Tile views: abstract from [file tail $view_db]"
