# Bank power grid

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps are the bank's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add one M6 pair along the north edge
# The regular straps end 4.4 um below the core's top, and the cells in the
# channels between the north-row memories reached M6 only along their rails,
# 1.17% of drop against the bank's 0.5% (sign-off run S3).
set core [[ord::get_db_block] getCoreArea]
set north_offset [expr {([$core yMax] - [$core yMin]) / double([[ord::get_db_block] getDbUnitsPerMicron]) - 1.2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $north_offset -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the memories' M4 supply pins from the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $tech(macros) \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
