# Top power grid

# Rails on M1 and M2 and straps on M5 and M6 where the top's cells stand, M7
# straps over everything down to the banks' M6 pins, and the M8 and M9 mesh
# that the bumps feed. The M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0

# Add an M7 pair over the middle of each bank column
# The drop analysis draws a bank's current from each of its M6 pins at the
# bank's centre line. With the nearest M7 strap 4 to 6 um away, those 0.288 um
# pins carried most of the drop.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set bank_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "arc_bank"} {
        set box [$inst getBBox]
        lappend bank_centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
foreach centre [lsort -integer -unique $bank_centres] {
    set offset [expr {($centre - $core_left) / double($units) - 0.336}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 \
        -offset $offset -number_of_straps 1
}

# Interleave the M8 and M9 straps evenly, one rail every 2.7 um
# M8 and M9 have 0.4 ohm a square, so one 1.6 um strap a rail every 21.6 um
# was too thin a mesh. The 1.1 um gap keeps the deck's 1 um spacing between
# long wires.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts as the deck wants; pdngen's default arrays are too dense
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on each bank's M6 supply pins
# The halo is 0.81 um below a bank and 0.7 um above it, so that the M5 straps
# reach the last rail of the rows beside it, 1.08 um from its edge. With 1.08
# they stopped short of that rail, which was then fed along 130 um of M1 and
# M2 from the channels (48 mV at the west end of the strip). Both values keep
# the halo's edge clear of the M6 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells arc_bank \
    -halo {1.08 0.81 1.08 0.7}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
