read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# cross the links from the top into chains 1 and 2 of u_slice2, which are chains 9 and 10 of the top
set slice [$block findInst u_slice2]
set first [$slice findITerm "scan_in\[1\]"]
set second [$slice findITerm "scan_in\[2\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first connect $second_net
$second connect $first_net
puts "crossed [$first_net getName] and [$second_net getName] at the scan inputs of u_slice2"

write_db $::env(CASE_OUTPUT)
