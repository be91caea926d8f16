# ORFS synthesis with our own ABC script
# ABC sizes and buffers against the Liberty's wire-load model for the mapped area, the 100k model for this block,
# which leaves about one buffer per gate. Our script maps and sizes without wire loads, and placement repair
# buffers. ORFS has no setting for the script, so its path is replaced whenever ORFS sets it.
set flow_abc_script [file normalize [file dirname [info script]]/abc.script]
trace add variable abc_script write {apply {{name element operation} {
    upvar 1 $name script
    set script $::flow_abc_script
}}}
source $::env(SCRIPTS_DIR)/synth.tcl
