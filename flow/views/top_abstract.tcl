# Top abstract for chip integration
# Every layer that the top uses is obstructed whole, less its pins, since the
# level above routes only its supply over the block.

read_db $::env(VIEW_DB)
file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rqd_top.lef

puts "Views: rqd_top abstract from [file tail $::env(VIEW_DB)]"
