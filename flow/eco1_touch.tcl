# dont_touch for the ECO's repairs (flow/eco1_patch.tcl, flow/eco1_finish.tcl):
# only the named nets may be buffered, and only cells with a pin on one of
# them may be resized, so that no other cell or wire of the start changes.

# free: a dict whose keys are the names of the nets that the repair may change
proc eco1_touch_only {free} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    set touch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $free [$net getName]]} {
        set touch 1
        break
      }
    }
    if {!$touch} {
      $inst setDoNotTouch 1
    }
  }
}

proc eco1_touch_all {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}
