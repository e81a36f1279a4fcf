# nets of the h-tree
# from the clk port through the trunk, the root gates, the branch and delay buffers and the far branches, down
# to the eleven taps (a partition's clock pin, or the input of a clk_tap_ buffer) and the leaves of the far
# branches, with the guided wire and the split net of each far branch; the region trees below the taps are not
# part of it
proc htree_nets {block} {
  set found {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $found $net] >= 0} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[[$inst getMaster] isBlock] || [string match clk_tap_* $name] || [string match clk_leaf_* $name]} continue
      if {![regexp {^(clk_\w+|u_gate_\w+\.u_cell)$} $name] || [string match clk_tree_diode_* $name]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(drive|branch)_\w+_far$} [$inst getName]]} {
      lappend found [[$inst findITerm X] getNet]
    }
  }
  return $found
}
