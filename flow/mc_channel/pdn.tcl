# Rails on M1 and M2 under every row, M5 straps across them and M6 straps
# on top, which are the partition's supply pins for the top's grid. The
# partition keeps only 0.3% of static drop and is fed over all of its M6
# pins, so the drop lies in the rails: M5 straps every 2.7 um keep each rail
# run short.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
