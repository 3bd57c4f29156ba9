# Gate after global placement: constraints, macros and supply
# Run by 'make run' of the flow, which sets the design's environment. The
# database and the SDC can be named by RQD_CHECK_ODB and RQD_CHECK_SDC.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(RQD_CHECK_ODB)]} {
  set odb_file $::env(RQD_CHECK_ODB)
}
set sdc_file $::env(RQD_SDC)
if {[info exists ::env(RQD_CHECK_SDC)]} {
  set sdc_file $::env(RQD_CHECK_SDC)
}
puts "Checking $odb_file with $sdc_file"
read_db $odb_file
set block [ord::get_db_block]
set failures {}

# constraints
# The committed SDC is read here, not the flow's rewritten copy, so that a
# name that matches nothing shows as a warning of the timer.
utl::teeStringBegin
set read_error [catch {read_sdc $sdc_file} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  lappend failures "sdc: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# macros
# A macro must be fixed, on the manufacturing grid, inside the core and clear
# of every other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set inst [lindex $macros $i]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} {
    lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name: origin off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set other [lindex $macros $j]
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}
puts "Macros: [llength $macros]"

# supply
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "supply: [expr {$unconnected - 10}] more supply pins unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    lappend failures "supply: check_power_grid -floorplanning -net [$net getName]: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAIL $failure"
  }
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: pass"
