# ECO on the routed tile
# Run by 'make run' of the flow. Reads RQD_ECO_IN, writes RQD_ECO_OUT.

read_db $::env(RQD_ECO_IN)
set block [ord::get_db_block]

# scan port buffer names
# The stitch named the port buffers and their nets after the port bit, with
# brackets. Such a name is an escaped identifier in the netlist but reads as
# a bus bit in a SPEF, so the extractor's parasitics miss those 40 nets. Each
# is renamed with an underscore in place of the brackets. Only names change.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(scan_(in|out)_buffer)\[([0-9]+)\]$} $name -> stem -> bit]} {
    $inst rename ${stem}_$bit
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^(scan_in_buffered)\[([0-9]+)\]$} $name -> stem bit]} {
    $net rename ${stem}_$bit
    incr renamed
  }
}
puts "ECO: $renamed scan buffers and nets renamed"

write_db $::env(RQD_ECO_OUT)
write_def [file rootname $::env(RQD_ECO_OUT)].def
write_verilog [file rootname $::env(RQD_ECO_OUT)].v
