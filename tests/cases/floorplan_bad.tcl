read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# bank 0 of table 2 turned away from its channel
foreach inst [$block getInsts] {
  if {[regexp {^g_table\\?\[2\\?\]\.u_table\.u_bank0\.u_ram$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    set macro $inst
  }
}

# bank 1 of the last table removed, so one mbist_fail bit has no macro
set last_bank ""
foreach inst [$block getInsts] {
  if {[regexp {^g_table\\?\[(\d+)\\?\]\.u_table\.u_bank1\.u_ram$} [$inst getName] -> table]} {
    if {$last_bank eq "" || $table > $last_table} {
      set last_bank $inst
      set last_table $table
    }
  }
}
odb::dbInst_destroy $last_bank

# a lookup pin on the south edge
set die [$block getDieArea]
place_pin -pin_name lkp0_valid -layer M5 -location [list 40.0 0.0] -pin_size {0.024 0.048} -force_to_die_boundary

# a cell inside the keep-out on the pin side of that macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} continue
  if {![[$inst getMaster] isBlock]} {
    set box [$macro getBBox]
    $inst setLocation [expr {[$box xMax] + $units / 2}] [expr {[$box yMin] + 10 * $units}]
    break
  }
}

# one chain cut in the middle
set cut 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L" && [incr cut] == 1000} {
    [$inst findITerm SI] disconnect
    break
  }
}

# a resized scan flop outside every chain
set core [$block getCoreArea]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx2_ASAP7_75t_L] eco_scan_flop]
$flop setLocation [$core xMin] [$core yMin]
$flop setPlacementStatus PLACED

# the die grown past the frozen outline, and a cell moved into the margin
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [expr {[$die xMax] + 5 * $units}] [$die yMax]
$block setDieArea $grown
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    $inst setLocation [expr {20 * $units}] 0
    break
  }
}

write_db $::env(BAD_DB)
