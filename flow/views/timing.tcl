# Liberty view of the tile or the top at one corner
# Each corner is written in a session of its own. With several corners loaded,
# every view gets the slow corner's clock-to-output, which hides hold at the top.

set corner $::env(VIEW_CORNER)
set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set view_name rqd_tile
if {[info exists ::env(VIEW_NAME)]} {
  set view_name $::env(VIEW_NAME)
}

switch $corner {
  fast { set libs $::env(BC_NLDM_LIB_FILES) }
  typical { set libs $::env(TC_NLDM_LIB_FILES) }
  slow { set libs $::env(WC_NLDM_LIB_FILES) }
  default { error "unknown corner $corner" }
}
source $::env(PLATFORM_TCL)
foreach lib $libs {
  read_liberty $lib
}

# the top's view reads the tile's view of the same corner
if {$view_name ne "rqd_tile"} {
  read_liberty $::env(RQD_VIEWS)/rqd_tile_$corner.lib
}
read_db $view_db

# The block's own constraints, in the flow mode (scan_en free), so that the
# model keeps the shift arcs too. The model is written from a copy whose
# driving cell leaves out clk, because write_timing_model counts a driving
# cell on the clock into every arc (about 25 ps), which would hide hold at
# the top.
set handle [open $::env(RQD_ROOT)/constraints/$view_name.sdc]
set sdc [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $sdc {\1[all_inputs -no_clocks]} sdc]
if {$count != 1} {
  error "expected one set_driving_cell on all inputs in $view_name.sdc, found $count"
}
set sdc_copy $view_dir/${view_name}_${corner}_view.sdc
set handle [open $sdc_copy w]
puts -nonewline $handle $sdc
close $handle
read_sdc $sdc_copy
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics and clock by stage
if {![regexp {^([0-9])_} [file tail $view_db] -> stage]} {
  error "no flow stage in the name of $view_db"
}
set spef [file rootname $view_db].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts any source latency into the model.
set_clock_latency -source 0 [all_clocks]

# OCV on the check arcs
# write_timing_model ignores derates, and a derate in the level above moves
# only the model's delay arcs (clock to output), never its setup and hold
# arcs. Each input is timed with the SDC's derates and without them, and the
# difference goes onto its check arcs.
source $::env(RQD_ROOT)/flow/views/check_ocv.tcl

set derated [input_slacks]
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
set nominal [input_slacks]
set spreads [output_spreads]

set lib_file $view_dir/${view_name}_$corner.lib
write_timing_model -library_name ${view_name}_$corner -cell_name $view_name $lib_file

# Before the tile's clock tree is built, the model's min and max clock tree
# paths hold the delay of the unbuffered clock net (300 to 900 ps), and the
# top's timer takes that off every clock-to-output arc. Those two timing
# groups are dropped until the tile has a tree.
if {$stage < 4} {
  set handle [open $lib_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set dropped 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string trim $line] eq "timing() \{"
        && [regexp {_clock_tree_path;} [lindex $lines [expr {$i + 2}]]]} {
      set depth 0
      for {} {$i < [llength $lines]} {incr i} {
        set text [lindex $lines $i]
        incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
        if {$depth == 0} {
          break
        }
      }
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != 2} {
    error "expected 2 clock tree paths in $lib_file, found $dropped"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}

set count [add_check_ocv $lib_file $nominal $derated $spreads $view_dir/${view_name}_${corner}_ocv.txt]
puts "Views: $view_name $corner Liberty from [file tail $view_db], stage $stage"
puts "Views: OCV added to $count check arcs"
