# Constraints of the tile or the top for one mode, written out resolved
# The project's SDC picks its mode from SIGNOFF_MODE and takes its port
# budgets from the register whose clock arrival is nearest the block's mean
# at every corner. Here it is read on the final database with its
# parasitics and all three corners loaded, as the sign-off reads it, and
# written back with every value, case and reference pin spelled out, so that
# the file stands without the project's scripts.

set mode $::env(VIEW_MODE)
set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set view_name $::env(VIEW_NAME)
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

source $::env(PLATFORM_TCL)
define_corners fast typical slow
foreach {corner libs} [list fast $::env(BC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
                           slow $::env(WC_NLDM_LIB_FILES)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  if {$view_name ne "rqd_tile"} {
    read_liberty -corner $corner $::env(RQD_VIEWS)/rqd_tile_$corner.lib
  }
}
read_db $view_db
set spef [file rootname $view_db].spef
if {![file exists $spef]} {
  error "no parasitics $spef"
}
read_spef $spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(RQD_ROOT)/constraints/$view_name.sdc

file mkdir $view_dir
set out $view_dir/${view_name}_$mode.sdc
write_sdc -no_timestamp $out
puts "Views: $view_name constraints, mode $mode, from [file tail $view_db]"
