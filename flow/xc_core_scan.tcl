source [file dirname [info script]]/xc_core_load.tcl

read_db $core_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# scan_replace picks the twins with an unused inverted output here, so the flops are swapped by hand
set twins {
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
}

# synchronisers stay plain flops and off the chains
# these are u_apb_core.u_request_sync, u_apb_core.u_port_ready_sync and u_core_reset_sync on clk, and
# u_apb_port.u_ack_sync, u_ready_sync and u_reset_sync on pclk
# a first stage on a chain would shift a possibly metastable capture into the next flop, and a scan multiplexer
# in front of a second stage takes resolution time from the pair
set flops 0
set scan_flops 0
set synchronisers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    incr flops
    set name [$inst getName]
    if {[regexp {(^|\.)u_\w+_sync\.} $name]} {
        lappend synchronisers $name
        continue
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        error "$name drives nothing from Q"
    }

    # scan enable, and hold in shift until the chains are stitched after global placement
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] ${name}_scan]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect $output
    odb::dbInst_destroy $inst
    $scan rename $name
    incr scan_flops
}
puts "scan flops: $scan_flops of $flops"
puts "synchroniser flops left plain: [join $synchronisers {, }]"

write_db $core_dir/3_scan.odb
