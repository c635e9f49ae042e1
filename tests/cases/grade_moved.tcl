# one pin or one macro of a database moved by four tracks, for the failing
# cases of the grade's frozen and floorplan comparisons
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set step 576

switch $::env(MOVED) {
  pin {
    set bterm [$block findBTerm lkp0_valid]
    foreach bpin [$bterm getBPins] {
      set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      odb::dbBPin_destroy $bpin
      set moved [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $moved $layer [expr {$x1 + $step}] $y1 [expr {$x2 + $step}] $y2
      }
      $moved setPlacementStatus FIRM
    }
    puts "moved: pin lkp0_valid by $step database units east"
  }
  macro {
    set inst [$block findInst {g_table\[3\].u_table.u_bank1.u_ram}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus FIRM
    puts "moved: macro [$inst getName] by $step database units east"
  }
}
write_db $::env(BAD_DB)
