# Power grid
source $::env(LEQ_FLOORPLAN)

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Top mesh, whose M9 straps are the block's supply pins
# Pitch 10.8 um: at 21.6 um the macros' clock power alone dropped 5% at the slow corner.
# A part may set a denser M8 and M9 pitch in LEQ_TOP_STRAP_PITCH; M7 carries signals and keeps
# its pitch.
set top_pitch 10.8
if {[info exists ::env(LEQ_TOP_STRAP_PITCH)]} {
    set top_pitch $::env(LEQ_TOP_STRAP_PITCH)
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $top_pitch -offset 2.0

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the cuts of the upper vias
# pdngen's default via arrays there break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Strap the macros' M4 supply pins densely on M5
# Each macro draws its clock power through its own straps, a few mW in 281 um2.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $floorplan_macro -halo [concat $floorplan_halo $floorplan_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
