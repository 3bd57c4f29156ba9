# Top abstract for chip integration
# The raw abstract obstructs every layer that the top uses over the whole
# outline; top_abstract_obs.py then keeps the obstructions on M1 to M7 alone,
# clear of the signal pins, since M8 and M9 carry only the supply pins.

read_db $::env(VIEW_DB)
file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rqd_top.raw.lef

puts "Views: rqd_top raw abstract from [file tail $::env(VIEW_DB)]"
