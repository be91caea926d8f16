# Fast-corner model written with both corners loaded: its clock-to-output delays come out at the slow corner's,
# so the Liberty check of the fast model must fail on it
source $::env(SETTINGS)
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_db $::env(RESULTS)/6_final.odb
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $::env(RESULTS)/6_final_$corner.spef
}
read_sdc $::env(MODEL_SDC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene fast -library_name rhc_fast -cell_name rhc $::env(MODEL)
