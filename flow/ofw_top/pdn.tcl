# ofw_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Hub cells: M1 and M2 rails, M5 and M6 straps. M7 runs over everything but
# the notch and lands on the tiles, and M8 and M9 carry the mesh and the
# block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at half the pitch of those above. At 10.8 um the bottom of each
# M5 strap in the lower channel was fed from one end only, and the rails, the
# M2 to M5 stacks and M5 took 11.5 of the 13.8 mV that the block dropped.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
# M8 and M9 carry no signals, so their mesh is as dense as M7's.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, below the deck's 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# V8 arrays need the wider pitch to pass the GDS check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 straps are their supply pins, reached from M7.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells ofw_tile -halo {2 2 2 2}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 rails, joined to the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
