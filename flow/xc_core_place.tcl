source [file dirname [info script]]/xc_core_load.tcl

read_db $core_dir/3_pdn.odb
read_sdc $::env(CORE_SDC)
source $platform/setRC.tcl
# port buffering and repair pass over an input held by case analysis, and scan_en still needs both
unset_case_analysis [get_ports scan_en]

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# global placement
# rebuffering the settings fan-out inside timing-driven placement stops with RSZ-2008, so the top is
# placed for wire length and repaired after
global_placement -density 0.6 -pad_left 1 -pad_right 1

# electrical repair
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# detailed placement
detailed_placement

# legalization moves repair buffers off the partitions, which leaves long wires behind
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# timing repair, with scan_en held as in functional mode
# the stock move order leaves the long counter read wire short, and taking out its repair buffers first closes it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,buffer" -max_passes 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_design_area

write_db $core_dir/5_place.odb
