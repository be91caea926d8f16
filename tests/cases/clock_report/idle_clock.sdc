# Functional constraints plus a clock on an input that drives nothing; the clock report must fail on it
source [file dirname [info script]]/../../../constraints/rhc_func.sdc
create_clock -name idle -period 20.0 [get_ports {ahb_htrans[0]}]
