read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# open chain 2 at its hundredth flop
set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set step 0} {$step < 100} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm Q] getNet]
}
[$flop findITerm SCD] disconnect
puts "opened scan chain 2 at [$flop getName]"

write_db $::env(CASE_OUTPUT)
