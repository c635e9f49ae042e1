# The detailed router's own checker (drt::check_drc) on a routed database,
# in a fresh process, tile by tile (the whole die at once runs out of
# memory on this machine). Markers on the 1 um overlap of two tiles are
# counted once. Writes CHECK_OUT (every marker) and prints the count by type.
#   CHECK_ODB=... CHECK_OUT=... BUILD_DIR=build THREADS=2 openroad -exit -no_init flow/drt_check_tiles.tcl
source [file dirname [info script]]/setup.tcl
read_db $::env(CHECK_ODB)
apply_settings
set die [[ord::get_db_block] getDieArea]
set tile 40000
set markers [dict create]
set scratch $::env(CHECK_OUT).tile
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile} {
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile} {
    file delete $scratch
    drt::check_drc -box [list $x $y [expr {$x + $tile + 1000}] [expr {$y + $tile + 1000}]] -output_file $scratch
    if {![file exists $scratch]} {
      error "drt_check_tiles: no report for the tile at $x $y"
    }
    set handle [open $scratch]
    set text [read $handle]
    close $handle
    foreach {all type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*(bbox[^\n]*)} $text] {
      dict set markers "$type|$box" [list $type $sources $box]
    }
  }
}
file delete $scratch
set handle [open $::env(CHECK_OUT) w]
set counts [dict create]
dict for {key marker} $markers {
  lassign $marker type sources box
  puts $handle "$type;$sources;$box"
  dict incr counts $type
}
close $handle
dict for {type count} $counts {
  puts "drt_check_tiles: $count $type"
}
puts "drt_check_tiles: [dict size $markers] markers in $::env(CHECK_ODB)"
