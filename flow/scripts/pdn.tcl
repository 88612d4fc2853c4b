source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/2_4_region.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 straps run over the macros and reach their M4 supply bars through the
# macro grid below. M8 and M9 carry supply only, with the block pins on M9.
# M6 and M8 are both horizontal and never cross, so the stack from M6 up
# lands on M7 straps laid under the M9 straps at the same pitch.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch 21.6 -offset 5.928
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 and V7 cuts 34 nm apart where the deck wants 45, and V8
# arrays break the GDS wire check, so these get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $results_dir/2_5_pdn.odb
