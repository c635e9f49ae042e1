source [file dirname [info script]]/setup.tcl

read_verilog $build/synth/$top.v
link_design $top
apply_settings
read_constraints [constraint_file flow]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# areas from the netlist, with every flop but the synchronizer already a scan flop
set library [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {[$library getWidth] * [$library getHeight] / double($units * $units)}]
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
set table_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {[$master getWidth] / double($units)}]
    set macro_height [expr {[$master getHeight] / double($units)}]
    continue
  }
  if {[string match DFFHQN* [$master getName]] && ![scan_excluded [$inst getName]]} {
    set area $scan_area
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^g_table\\?\[(\d+)\\?\]\.u_table\.} [$inst getName] -> table]} {
    if {![dict exists $table_area $table]} {
      dict set table_area $table 0.0
    }
    dict set table_area $table [expr {[dict get $table_area $table] + $area}]
  }
}

# outline at the target utilization, about 2:1 with the long edges north and south
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set derived_height [snap_up [expr {sqrt($core_area / $aspect_ratio)}] 0.54]
set derived_width [snap_up [expr {$core_area / $derived_height}] 0.432]
puts [format "floorplan: outline derived from the netlist, core %.3f x %.3f um" $derived_width $derived_height]
if {$core_outline eq ""} {
  set core_outline [list $core_margin $core_margin [expr {$core_margin + $derived_width}] [expr {$core_margin + $derived_height}]]
  set die_outline [list 0 0 [expr {2 * $core_margin + $derived_width}] [expr {2 * $core_margin + $derived_height}]]
}

# frozen outline, which the netlist must fit at the target utilization
lassign $core_outline core_x core_y core_top_x core_top_y
set core_width [expr {$core_top_x - $core_x}]
set core_height [expr {$core_top_y - $core_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $target_utilization + 0.02} {
  error [format "floorplan: the netlist fills %.1f%% of the frozen core, above %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline
source $platform/openRoad/make_tracks.tcl

# channel between the banks of a table, sized for its arbitration, compare and MBIST mux
set tables [dict size $table_area]
set largest [tcl::mathfunc::max {*}[dict values $table_area]]
set channel [expr {2 * $macro_halo + $largest / ($macro_height * $channel_density)}]
set channel [snap_up [expr {min($channel_max, max($channel_min, $channel))}] 0.432]
set pair_width [expr {2 * $macro_width + $channel}]
set west_strip [expr {$core_width - $tables * $pair_width}]
if {$west_strip < $west_strip_min} {
  set channel [snap_down [expr {($core_width - $west_strip_min) / $tables - 2 * $macro_width}] 0.432]
  set pair_width [expr {2 * $macro_width + $channel}]
  set west_strip [expr {$core_width - $tables * $pair_width}]
}
if {$channel < $channel_min} {
  error "floorplan: $tables pairs need [format %.1f [expr {$tables * (2 * $macro_width + $channel_min) + $west_strip_min}]] um, the core is [format %.1f $core_width] um wide"
}

# a share of the width left beside the row can go to an east strip
set east_strip 0.0
if {[info exists east_strip_share]} {
  set east_strip [snap_down [expr {$east_strip_share * $west_strip}] 0.432]
  if {$west_strip - $east_strip < $west_strip_min} {
    error "floorplan: an east strip of [format %.2f $east_strip] um leaves the west strip under $west_strip_min um"
  }
  set west_strip [expr {$west_strip - $east_strip}]
}

# macro row across the middle, T0 at the west, bank 0 mirrored to face its bank 1
set row_y [snap_down [expr {$core_y + ($core_height - $macro_height) / 2}] 2.16]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^g_table\\?\[(\d+)\\?\]\.u_table\.u_bank(\d)\.u_ram$} [$inst getName] -> table bank]} {
    error "floorplan: macro [$inst getName] belongs to no table bank"
  }
  set pair_x [expr {$core_x + $west_strip + $table * $pair_width}]
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list $pair_x $row_y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$pair_x + $macro_width + $channel}] $row_y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# rows, taps and macro keep-outs
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# pins by edge
place_edge_pins

check_macros
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
puts [format "floorplan: west strip %.2f um, east strip %.2f um, channel %.2f um, pair %.2f um, row at y %.2f um, largest table %.1f um2" \
  $west_strip $east_strip $channel $pair_width $row_y $largest]

file mkdir $build/floorplan
write_db $build/floorplan/$top.odb
