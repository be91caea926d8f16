# Rehearsal of a metal-only ECO on release 1.3's routed layout: an inverter pair from the spare cells, wired and
# routed by flow/metal_eco.tcl. The rest of the configuration is the block's own; make spare-rehearsal runs it with
# layout set to the changed layout's folder.
include = "signoff/rhc.toml"

[vars]
start = "build/flow/results/ihp-sg13g2/rhc/base"

[frozen]
start = "$start/6_final.odb"
keep = ["base_layers", "logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: spare cells are wired in and only the nets that changed are routed again"
