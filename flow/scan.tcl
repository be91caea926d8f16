# Scan replacement: every flop becomes its scan twin before the power grid exists
source [file dirname [info script]]/common.tcl
load_stage 2_1_floorplan.odb
set block [ord::get_db_block]

set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# Scan enable
# scan_replace leaves the enables open. They join scan_en now, so that placement and repair see the whole net;
# the scan inputs are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set enable [$inst findITerm SCE]
    if {[string match sg13g2_sdf* [$master getName]]} {
        $enable connect $scan_enable
        incr flops
    } elseif {![string match sg13g2_slgcp* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
puts "scan flops: $flops"
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}

report_stage 2_2_scan
save_stage 2_2_scan.odb
