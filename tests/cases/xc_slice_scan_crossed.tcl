read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$pin eq "SCD"} {
      return [$iterm getInst]
    }
    if {$pin eq "A" && [regexp {__(buf|clkbuf|probec?_p)_} [$master getName]]} {
      set flop [next_flop [[[$iterm getInst] findITerm X] getNet]]
      if {$flop ne "NULL"} {
        return $flop
      }
    }
  }
  return NULL
}

proc chain_flop {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step < $position} {incr step} {
    set flop [next_flop $net]
    set net [[$flop findITerm Q] getNet]
  }
  return $flop
}

# cross chains 2 and 3 at their hundredth flops
set first [chain_flop $block 2 100]
set second [chain_flop $block 3 100]
set first_net [[$first findITerm SCD] getNet]
set second_net [[$second findITerm SCD] getNet]
[$first findITerm SCD] connect $second_net
[$second findITerm SCD] connect $first_net
puts "crossed scan chains 2 and 3 at [$first getName] and [$second getName]"

write_db $::env(CASE_OUTPUT)
