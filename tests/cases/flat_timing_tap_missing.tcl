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

# clk_tap_q1 renamed out of the clk_tap_ names, in the netlist and the parasitics alike
# run 17 predates those names, so there the other five region taps are given them instead and q1 keeps its
# old name (clk_top_match1_07821)
if {[regexp {\mclk_tap_} $netlist]} {
  set names {clk_tap_q1 lost_clk_tap_q1}
} else {
  set names {
    clk_top_match0_07820 clk_tap_q0
    clk_top_match2_07822 clk_tap_q2
    clk_top_match3_07823 clk_tap_q3
    clk_top_match4_17825 clk_tap_strip
    clkbuf_0_engine_clk clk_tap_engine
  }
}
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
