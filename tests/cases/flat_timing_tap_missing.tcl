set input $::env(CASE_INPUT)
set output $::env(CASE_OUTPUT)
set corner $::env(CASE_CORNER)
file mkdir $output

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set netlist [slurp $input/xc_core.v]
set spef [slurp $input/xc_core_$corner.spef]

# clk_tap_north renamed out of the clk_tap_ names, in the netlist and the parasitics alike
set names {clk_tap_north lost_clk_tap_north}
foreach {old new} $names {
  if {[regsub -all "\\m$old\\M" $netlist $new netlist] == 0} {
    error "$input/xc_core.v has no $old"
  }
  if {[regsub -all "\\m$old\\M" $spef $new spef] == 0} {
    error "$input/xc_core_$corner.spef has no $old"
  }
  puts "$old renamed $new"
}

spill $output/xc_core.v $netlist
spill $output/xc_core_$corner.spef $spef
