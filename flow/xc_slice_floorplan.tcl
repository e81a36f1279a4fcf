source flow/xc_slice_common.tcl

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_corners slow
read_verilog $build/1_synth.v
link_design xc_slice

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area after scan replacement
set logic_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^sky130_fd_sc_hd__(e?df.*)$} $name -> flop]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
      error "$name has no scan twin"
    }
    set master $twin
    incr flops
  }
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline
# fixed at RTL freeze as a whole number of sites and rows, 228.16 x 1721.76 um, so that a new netlist keeps
# every pin, strap and feed point of the partition and of the top
set site_width 0.46
set row_height 2.72
set sites 472
set rows 629
# whole sites and met1 tracks between die and core edges
set margin_x [expr {12 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

# the netlist against the outline
# the rows are sized for 48%, and a netlist more than one point off it (about 3,700 um2 of cells) no longer
# fits the frozen outline as the specification derives it, so the stage stops
set row_area [expr {$rows * $row_height * $core_width}]
set utilization [expr {100.0 * $logic_area / $row_area}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $die_width $die_height $core_width $core_height $rows]
puts [format "scan-replaced cell area %.0f um2 (%d flops), utilization %.1f%%" $logic_area $flops $utilization]
if {abs($utilization - 48.0) > 1.0} {
  error [format "utilization %.1f%% of the frozen outline is more than 1 point off 48%%" $utilization]
}

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# pins
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_name $port]
    }
    set found [lsort -dictionary $found]
    if {$found eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# pins on met2 tracks, spread evenly, west to east in list order
proc place_edge {names y} {
  global die_width
  set pitch 0.46
  set offset 0.23
  set first [expr {int(ceil((10.0 - $offset) / $pitch))}]
  set last [expr {int(floor(($die_width - 10.0 - $offset) / $pitch))}]
  set step [expr {double($last - $first) / max(1, [llength $names] - 1)}]
  if {$step < 1.0} {
    error "[llength $names] pins do not fit on [expr {$last - $first + 1}] met2 tracks"
  }
  puts [format "%d pins at y %.2f, one every %.2f met2 tracks" [llength $names] $y $step]
  set count 0
  foreach name $names {
    set track [expr {$first + int(round($count * $step))}]
    place_pin -pin_name $name -layer met2 -location [list [expr {$offset + $track * $pitch}] $y] \
      -pin_size {0.28 1.0} -force_to_die_boundary
    incr count
  }
}

set south_settings [lrange [ports {settings_data[*]}] 0 86]
set north_settings [lrange [ports {settings_data[*]}] 87 end]
set south [concat [ports {ingress_data[*]}] $south_settings [ports {settings_valid rst_n scan_en scan_in[*]}]]
set north [concat [ports {egress_data[*]}] $north_settings [ports {counter_* alarm_* scan_out[*]}]]

place_edge $south 0
place_edge $north $die_height

# clk in the middle of the column on met4, where the top reaches it from met5
set clock_x [expr {0.46 + round(($die_width / 2 - 0.46) / 0.92) * 0.92}]
place_pin -pin_name clk -layer met4 -location [list $clock_x [expr {$die_height / 2}]] -pin_size {1.6 1.6}

write_db $build/2_floorplan.odb
