# Power grid: Metal1 rails, Metal5 stripes over the macros and the channel, TopMetal1 straps, Metal5/TopMetal1 ring
source [file dirname [info script]]/common.tcl
load_stage 2_2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block's supply pins are its TopMetal1 straps; TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
# The Metal5 stripes sit halfway between two rails, clear of the rails' via stacks, and also cross the
# macros' Metal4 supply pins.
add_pdn_stripe -grid core -layer Metal5 -width $metal5_stripe_width -pitch $metal5_stripe_pitch \
    -offset [expr {3.78 / 2 + 3.78}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset $topmetal1_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macros: their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 under the core's Metal5 stripes
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

save_stage 2_3_pdn.odb
