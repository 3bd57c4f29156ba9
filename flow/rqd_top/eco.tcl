# Hold ECO on the routed top
# Run by 'make run' of the flow. Reads RQD_ECO_IN, writes RQD_ECO_OUT.
# The flow repairs hold on parasitics estimated from placement and global
# routes. This stage extracts the routed top, pads the hold misses that
# remain, and routes again only the nets that the new buffers cut.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(RQD_ECO_IN)] 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Sign-off holds scan_en constant in both modes (see post_grt.tcl).
set_false_path -from [get_ports scan_en]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO: before, hold [format %.1f [sta::worst_slack_cmd min]] ps"

# cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
# A margin of a few ps allows for the difference between this extraction and sign-off's.
repair_timing -hold -hold_margin 3 -verbose

# Only new and resized cells move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(RQD_ROOT)/flow/rqd_top/pre_legalize.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a changed cell are taken up, so that the router
# joins the new pins.
set cut 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cut
    }
  }
}
puts "ECO: [llength $changed] cells new or resized, $cut wires taken up"
if {[llength $changed] > 0 && $cut == 0} {
  error "no wire was taken up for the changed cells"
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO: after, hold [format %.1f [sta::worst_slack_cmd min]] ps"

write_db $::env(RQD_ECO_OUT)
