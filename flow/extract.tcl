# Parasitics of a routed database at each corner, for the ECO
source $::env(SETTINGS)
source [file dirname [info script]]/spef.tcl
read_db $::env(ODB)

# The kit has one set of extraction rules. Sign-off scales its capacitance by about 11 % up at the slow corner and
# down at the fast one, so the corners here are cut from the nominal extraction the same way (corner_rc_scale).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set base [file rootname $::env(ODB)]
# Each adjust_rc scales the extracted values afresh, not the last adjusted ones
dict for {corner scale} $corner_rc_scale {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef_stable ${base}_$corner.spef
}
