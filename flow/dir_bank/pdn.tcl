connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and straps
# the top reaches the partition only on M7, so the supply pins are the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# arrays
# the SRAM supplies are M4 bars across the macro, reached by the M5 straps that pass over it
define_pdn_grid -name arrays -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [list $array_halo_x $array_halo_y $array_halo_x $array_halo_y]
add_pdn_stripe -grid arrays -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid arrays -layers {M4 M5}
add_pdn_connect -grid arrays -layers {M5 M6}

pdngen
