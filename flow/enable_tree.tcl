# buffer tree of a scan enable
# slew repair walks a net of thousands of loads as one string of buffers: the scan_en net of a partition came
# out of placement as 62 buffers in series and took 21 ns of the 50 ns shift cycle (run 22, slow corner). So the
# loads are split by location first, two cuts a level across the longer side of their box, and each group of
# at most leaf_size loads, and then each four groups, gets a buffer at its centre.
proc enable_split {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc enable_buffer {items prefix master} {
  global enable_count
  set name ${prefix}_[incr enable_count]
  set pins [lmap item $items {lindex $item 0}]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
  set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  insert_buffer -net $net -load_pins $pins -buffer_cell $master -location [list $x $y] \
    -buffer_name $name -net_name ${name}_out
  set output [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
  set inst [$output getInst]
  if {[$inst getName] ne $name} {
    $inst rename $name
  }
  [$output getNet] rename ${name}_out
  return [list [get_pins $name/A] $x $y]
}

proc enable_node {items prefix leaf_size} {
  if {[llength $items] <= $leaf_size} {
    return [enable_buffer $items $prefix sky130_fd_sc_hd__buf_8]
  }
  set children {}
  foreach half [enable_split $items] {
    foreach quarter [enable_split $half] {
      if {[llength $quarter]} {
        lappend children [enable_node $quarter $prefix $leaf_size]
      }
    }
  }
  return [enable_buffer $children $prefix sky130_fd_sc_hd__buf_12]
}

proc enable_tree {net_name prefix leaf_size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set ::enable_count 0
  set root [sta::sta_to_db_pin [lindex [enable_node $items $prefix $leaf_size] 0]]

  # the root goes beside the driver, which is left one short wire in place of the first level's span
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  }
  if {$found} {
    [$root getInst] setLocation $x $y
  }
  puts "$net_name: $::enable_count buffers over [llength $items] loads"
}
