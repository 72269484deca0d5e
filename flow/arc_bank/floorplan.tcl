# Bank floorplan

set block [ord::get_db_block]
set tech_db [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc layer_pitch {name} {
    return [expr {double([[$::tech_db findLayer $name] getPitch]) / $::dbu}]
}

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area [$master getName]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} {
            incr flop_count
        }
    }
}

# Add the area that the scan swap will add, one SDFH for each DFFHQN
set scan_growth [expr {$flop_count * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set core_area_target [expr {($cell_area + $scan_growth + $macro_area) / $level(utilization)}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $scan_growth $flop_count $macro_area $core_area_target [expr {100 * $level(utilization)}]]

# Find the macros of each way by query, the way taken from the generate index
proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}
for {set way 0} {$way < 4} {incr way} {
    set way_pattern [format {^g_way\\?\[%d\\?\]\.} $way]
    set result_macro($way) [find_macro fakeram_256x64 $way_pattern]
    set tag_macro($way) [find_macro fakeram7_256x34 $way_pattern]
}
set watermark_macro [find_macro fakeregfile_128x64 u_watermark_ram]

# Derive each channel from the pins that face it
# A channel between facing pin edges holds the pins' escapes on M3 and M5, at
# half of the tracks (the rest go to rails, straps and other nets), and five
# hold buffers for every macro input at half the channel's rows.
set hold_buffers_per_input 5
set channel_track_share 0.5
set escape_tracks_per_um [expr {$channel_track_share * (1.0 / [layer_pitch M3] + 1.0 / [layer_pitch M5])}]
lassign [master_size HB1xp67_ASAP7_75t_L] hold_buffer_width row_height

proc signal_pins {inst direction} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            incr count
        }
    }
    return $count
}

proc channel_width {macros} {
    global escape_tracks_per_um hold_buffers_per_input hold_buffer_width row_height channel_track_share
    set pins 0
    set inputs 0
    set height 0.0
    foreach inst $macros {
        incr inputs [signal_pins $inst INPUT]
        incr pins [expr {[signal_pins $inst INPUT] + [signal_pins $inst OUTPUT]}]
        set height [expr {max($height, double([[$inst getMaster] getHeight]) / $::dbu)}]
    }
    set escape [expr {$pins / $escape_tracks_per_um}]
    set rows [expr {floor($height / $row_height)}]
    set hold [expr {$hold_buffers_per_input * $inputs * $hold_buffer_width / ($rows * $channel_track_share)}]
    set width [snap_up [expr {max($escape, $hold)}] 0.432]
    puts [format "floorplan: channel for %s: %d pins, %d inputs, escape %.2f um, hold buffers %.2f um, width %.3f um" \
        [lmap inst $macros {$inst getName}] $pins $inputs $escape $hold $width]
    return $width
}

set pair_channel [channel_width [list $result_macro(0) $tag_macro(0)]]
set watermark_channel [channel_width [list $watermark_macro]]

# Shape the core so that the top comes to its aspect
# The top is four bank dies and three channels wide between its side margins,
# and two bank dies, a channel and the strip high between its margins. With a
# bank die of w + 2m by h + 2m and a core of w h = A, the aspect a asks for
#   4 (w + 2m) + 3c + 2s = a (2 (h + 2m) + c + S + 2M)
# so w = a h / 2 + k, and h is the positive root of a h^2 / 2 + k h = A.
source flow/arc_top/outline.tcl
set site_width 0.054
# 2.16 um is a whole number of rows (0.27 um) and of M4 tracks (0.048 um)
set row_grid 2.16
set margin 2.16
set aspect $outline(aspect)
set k [expr {($aspect * (4 * $margin + $outline(channel_limit) + $outline(strip_height) + 2 * $outline(margin)) \
    - 8 * $margin - 3 * $outline(channel_limit) - 2 * $outline(side_margin)) / 4}]
set shaped_height [expr {(-$k + sqrt($k * $k + 2 * $aspect * $core_area_target)) / $aspect}]
set shaped_width [expr {$aspect * $shaped_height / 2 + $k}]
puts [format "floorplan: core shaped for a top of 1:%.2f, %.3f x %.3f um" $aspect $shaped_width $shaped_height]

# Widen the north row's channels to the shaped width
# The north row sets the least width. What the shape adds goes to the four
# channels of the row in whole steps of 0.432 um, where the memories' pins
# escape and the rows between the memories draw their supply.
lassign [master_size fakeram_256x64] result_width macro_height
lassign [master_size fakeram7_256x34] tag_width
lassign [master_size fakeregfile_128x64] watermark_width watermark_height
proc north_row_width {} {
    global result_width pair_channel tag_width watermark_channel watermark_width site_width
    set pair_width [expr {$result_width + $pair_channel + $tag_width}]
    return [expr {3 * [snap_up $pair_width $site_width] + $watermark_channel + $watermark_width}]
}
set extra [expr {$shaped_width - [north_row_width]}]
if {$extra > 0} {
    set widening [snap_down [expr {$extra / 4}] 0.432]
    set pair_channel [expr {$pair_channel + $widening}]
    set watermark_channel [expr {$watermark_channel + $widening}]
    puts [format "floorplan: north row channels widened by %.3f um to %.3f and %.3f um" $widening $pair_channel $watermark_channel]
}
set core_width [snap_up [expr {max($shaped_width, [north_row_width])}] 0.432]
set core_height [snap_up [expr {$core_area_target / $core_width}] $row_grid]
set core_height [expr {max($core_height, [snap_up [expr {2 * $macro_height + $watermark_channel + 20.0}] $row_grid])}]
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $tech(platform)/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# Place ways 0 to 2 and the watermarks along the north edge
# Each way's result macro is mirrored so that its pins face the tag macro's
# across their shared channel. The row is flush with the core's top edge, and
# every macro stands on a multiple of the M4 pitch, which keeps its pins on the
# M4 tracks.
set track_step [layer_pitch M4]
set north_y [snap_down [expr {$y1 - $macro_height}] $track_step]
set x $x0
for {set way 0} {$way < 3} {incr way} {
    place_macro -macro_name [$result_macro($way) getName] -location [list $x $north_y] -orientation MY
    set tag_x [snap_up [expr {$x + $result_width + $pair_channel - $x0}] $site_width]
    place_macro -macro_name [$tag_macro($way) getName] -location [list [expr {$x0 + $tag_x}] $north_y] -orientation R0
    set x [expr {$x0 + [snap_up [expr {$tag_x + $tag_width}] $site_width]}]
}
set watermark_y [snap_down [expr {$y1 - $watermark_height}] $track_step]
place_macro -macro_name [$watermark_macro getName] -location [list [expr {$x1 - $watermark_width}] $watermark_y] -orientation R0

# Place way 3 on the upper east edge, below the north row
# The gap under the north row lets the watermark and way 2 channels escape west.
set way3_y [snap_down [expr {$north_y - $watermark_channel - $macro_height}] $track_step]
set tag3_x [expr {$x1 - $tag_width}]
set result3_x [expr {$x0 + [snap_down [expr {$tag3_x - $pair_channel - $result_width - $x0}] $site_width]}]
place_macro -macro_name [$tag_macro(3) getName] -location [list $tag3_x $way3_y] -orientation R0
place_macro -macro_name [$result_macro(3) getName] -location [list $result3_x $way3_y] -orientation MY

# Keep the placer's logic out of each memory pair's channel
# The channel between a way's result and tag memories holds their pins'
# escapes and hold buffers. Without a blockage the placer filled way 3's
# channel with 314 fence flops (run C22), so 80 of the 128 fence rows had
# registers on both sides of way 3's result memory, whose first clock nets
# then crossed it on M5 and M6 with 212 to 370 um of wire, and 43 clock-buffer
# inputs were over 250 ps at TT on the detailed route R19 (bank sign-off S12).
# With a soft blockage over each pair's channel (trial B17x on the same
# netlist, six threads), no fence flop stood in the channel, 47 rows crossed
# the memory, the detailed route held 347,749 um of wire against 387,929 um,
# no clock input was over 90% of its limit (68 on R19), and setup read
# +16.9 ps at SS on the extracted wires (R19: +13.8 ps). A soft blockage lets
# the repairs' buffers in later.
set block [ord::get_db_block]
for {set way 0} {$way < 4} {incr way} {
    set result_box [$result_macro($way) getBBox]
    set tag_box [$tag_macro($way) getBBox]
    set blockage [odb::dbBlockage_create $block [$result_box xMax] [$result_box yMin] [$tag_box xMin] [$tag_box yMax]]
    $blockage setSoft
}
puts "floorplan: soft placement blockages over the four memory pairs' channels"

for {set way 0} {$way < 4} {incr way} {
    $result_macro($way) setPlacementStatus FIRM
    $tag_macro($way) setPlacementStatus FIRM
}
$watermark_macro setPlacementStatus FIRM

# Place the bus pins on M5 along the south edge, west to east, LSB first
# The groups follow the top's interfaces (acknowledgment, request, answer for
# verdict and replay, insert), so that a column's buses reach the top's pins
# without crossing. clk and rst_n stand between the request and answer groups,
# and each credit takes the place that a ready takes at the top.
set south_groups [list \
    [concat ack_valid [bus_bits ack_data 31]] \
    [concat request_valid request_credit [bus_bits request_data 45]] \
    {clk rst_n} \
    [concat answer_valid answer_replay answer_credit [bus_bits answer_data 101]] \
    [concat insert_valid insert_credit [bus_bits insert_data 101]]]
set south_pins {}
foreach group $south_groups {
    if {$south_pins ne {}} {
        lappend south_pins {} {}
    }
    lappend south_pins {*}$group
}
place_pin_row $south_pins M5 south [expr {$x0 + 5.0}] [expr {$x1 - 5.0}]

# Place the ring input, ring reset and clock and scan on M4 at the south end of the west edge
# The ring and the scan chains run from bank to bank, and in the north row from
# east to west, so every hop crosses a bank's outline. The top has no
# horizontal layer over a bank, so the pins sit at the south end of the side
# edges, where each hop turns into the strip or the channel between the rows
# after a few microns.
set side_pitch [expr {8 * [layer_pitch M4]}]
set west_pins [concat ring_rst_n ring_clk ring_in_valid [bus_bits ring_in_data 40] \
    scan_enable [bus_bits scan_in 5] [bus_bits scan_out 5]]
place_pin_row $west_pins M4 west [expr {$y0 + 1.0}] [expr {$y0 + 1.0 + [llength $west_pins] * $side_pitch}]

# Place the ring output on M4 at the south end of the east edge
set east_pins [concat ring_out_valid [bus_bits ring_out_data 40]]
place_pin_row $east_pins M4 east [expr {$y0 + 1.0}] [expr {$y0 + 1.0 + [llength $east_pins] * $side_pitch}]

# Macro keep-outs for the tap and row step
set macro_halo {1.08 1.08}
