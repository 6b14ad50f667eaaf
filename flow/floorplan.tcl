source flow/settings.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_libraries
read_verilog $build/synth/rxe.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# CORE SIZE
# Standard-cell area of the scan netlist: every flop counts at the area of
# its scan twin, which the scan stage swaps in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# The die, which is the core with its margins, is made aspect to 1.
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area * (1.0 + $repair_growth) + $macro_area) / $utilization}]
    set term [expr {2 * $aspect * $core_bottom - 2 * $core_left}]
    set core_height [expr {(sqrt($term * $term + 4 * $aspect * $core_area) - $term) / (2 * $aspect)}]
    set core_width [expr {$core_area / $core_height}]
}
set core_width [format %.2f [expr {round($core_width / $site_width) * $site_width}]]
set core_height [format %.2f [expr {round($core_height / $row_height) * $row_height}]]

set report [open $build/floorplan/core_size.txt w]
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "core_width_um $core_width"
puts $report "core_height_um $core_height"
puts $report "netlist_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $report

# OUTLINE
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $core_left}] [expr {$core_top + $core_bottom}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $build/tech/tracks.tcl

# MACROS
# Each SRAM is found by its wrapper's instance name, and turned so that its
# pin edge faces the logic. The kit's SRAMs have all signal pins on one long
# edge; the LEF tells which.
proc find_macro {wrapper} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^[string map {. \\.} $wrapper]\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM inside $wrapper"
}

proc pins_on_bottom {master} {
    set low 0
    set high 0
    set middle [expr {[$master getHeight] / 2}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMax] < $middle} {
                    incr low
                } else {
                    incr high
                }
            }
        }
    }
    if {$low > 0 && $high > 0} {
        error "[$master getName] has signal pins on both long edges"
    }
    return [expr {$low > 0}]
}

proc orientation {master facing mirrored} {
    set flip [expr {[pins_on_bottom $master] != ($facing eq "south")}]
    return [lindex {R0 MY MX R180} [expr {2 * $flip + $mirrored}]]
}

# Places a macro with its lower-left corner at x y, on the site grid in x and
# the manufacturing grid in y, and blocks its halo to standard cells.
proc place_sram {wrapper x y facing mirrored} {
    global site_width manufacturing_grid halo_pin_edge halo_plain_edge
    set inst [find_macro $wrapper]
    set master [$inst getMaster]
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    set y [expr {floor($y / $manufacturing_grid + 1e-6) * $manufacturing_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [orientation $master $facing $mirrored] -exact
    $inst setPlacementStatus FIRM

    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set below [expr {$facing eq "south" ? $halo_pin_edge : $halo_plain_edge}]
    set above [expr {$facing eq "north" ? $halo_pin_edge : $halo_plain_edge}]
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}] $below $above]
}

set buffer_height [microns [[[find_macro u_buf0_a] getMaster] getHeight]]
set buffer_width [microns [[[find_macro u_buf0_a] getMaster] getWidth]]
set ring_width [microns [[[find_macro u_ring0] getMaster] getWidth]]
set keys_height [microns [[[find_macro u_keys] getMaster] getHeight]]
set keys_width [microns [[[find_macro u_keys] getMaster] getWidth]]

set channel [expr {2 * $halo_pin_edge + $channel_rows}]
set gap [expr {$core_width - 2 * $buffer_width}]
if {$gap < 2 * $halo_plain_edge + 100} {
    error "core of $core_width um leaves $gap um between the SRAM pairs"
}

# North-west pair with its pin channel opening east, north-east pair mirrored.
set upper_y [expr {$core_top - $buffer_height}]
set lower_y [expr {$upper_y - $channel - $buffer_height}]
set east_x [expr {$core_right - $buffer_width}]
set extent(u_buf0_a) [place_sram u_buf0_a $core_left $upper_y south 0]
set extent(u_buf0_b) [place_sram u_buf0_b $core_left $lower_y north 0]
set extent(u_buf1_a) [place_sram u_buf1_a $east_x $upper_y south 1]
set extent(u_buf1_b) [place_sram u_buf1_b $east_x $lower_y north 1]

# Key store under the channel-1 pair, pins south towards the AES unit.
set keys_y [expr {$lower_y - 2 * $halo_plain_edge - $keys_height}]
set extent(u_keys) [place_sram u_keys [expr {$core_right - $keys_width}] $keys_y south 0]

# Descriptor rings in the south corners, pins north towards their ingress.
set extent(u_ring0) [place_sram u_ring0 $core_left $core_bottom north 0]
set extent(u_ring1) [place_sram u_ring1 [expr {$core_right - $ring_width}] $core_bottom north 0]

# HALOS AND CHANNELS
cut_rows
foreach wrapper [array names extent] {
    lassign $extent($wrapper) x0 y0 x1 y1 below above
    set halo_x0 [expr {max($core_left, $x0 - $halo_plain_edge)}]
    set halo_x1 [expr {min($core_right, $x1 + $halo_plain_edge)}]
    set halo_y0 [expr {max($core_bottom, $y0 - $below)}]
    set halo_y1 [expr {min($core_top, $y1 + $above)}]
    create_blockage -region [list $halo_x0 $halo_y0 $halo_x1 $halo_y1]
}

# Rows between the halos of each pin channel hold the capture registers and
# the SRAM input drivers. A density cap keeps other logic from filling them.
foreach upper {u_buf0_a u_buf1_a} {
    lassign $extent($upper) x0 y0 x1
    set channel_top [expr {$y0 - $halo_pin_edge}]
    set channel_bottom [expr {$channel_top - $channel_rows}]
    create_blockage -region [list $x0 $channel_bottom $x1 $channel_top] -max_density $channel_density
}

# CAPTURE FENCES
# Each SRAM's read data go straight into capture registers, which the logic
# they feed would pull far from the pins. Fences in the rows in front of the
# pin halo, one for each stretch of the pin edge, keep every capture register
# near its pin. The buffer SRAMs' fences take a band at each side of their
# pin channel and leave its middle to the input drivers.
proc fence_captures {wrapper facing rows} {
    global extent halo_pin_edge core_bottom row_height site_width dbu block capture_fence_pieces
    set inst [find_macro $wrapper]
    lassign $extent($wrapper) x0 y0 x1 y1
    if {$facing eq "south"} {
        set top [expr {$core_bottom + floor(($y0 - $halo_pin_edge - $core_bottom) / $row_height) * $row_height}]
        set bottom [expr {$top - $rows * $row_height}]
    } else {
        set bottom [expr {$core_bottom + ceil(($y1 + $halo_pin_edge - $core_bottom) / $row_height) * $row_height}]
        set top [expr {$bottom + $rows * $row_height}]
    }
    set piece_width [expr {floor(($x1 - $x0) / $capture_fence_pieces / $site_width) * $site_width}]
    for {set piece 0} {$piece < $capture_fence_pieces} {incr piece} {
        set left [expr {$x0 + $piece * $piece_width}]
        set right [expr {$piece == $capture_fence_pieces - 1 ? $x1 : $left + $piece_width}]
        set region [odb::dbRegion_create $block ${wrapper}_capture_$piece]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
        set fence($piece) [odb::dbGroup_create $region ${wrapper}_capture_$piece]
    }

    set fenced 0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set piece [expr {min($capture_fence_pieces - 1, int(($pin_x - $x0) / $piece_width))}]
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink getIoType] ne "INPUT"} {
                continue
            }
            set cell [$sink getInst]
            if {![[$cell getMaster] isSequential]} {
                error "$wrapper read data reach [$cell getName] before a register"
            }
            $fence($piece) addInst $cell
            incr fenced
        }
    }
    return $fenced
}

set fenced 0
foreach {wrapper facing rows} {
    u_buf0_a south 4  u_buf0_b north 4  u_buf1_a south 4  u_buf1_b north 4
    u_keys south 8  u_ring0 north 4  u_ring1 north 4
} {
    incr fenced [fence_captures $wrapper $facing $rows]
}
if {$fenced != 4 * 64 + 128 + 2 * 31} {
    error "SRAM read data reach $fenced capture registers, [expr {4 * 64 + 128 + 2 * 31}] expected"
}

# PINS
# South edge, west to east: ingress 0, egress, ingress 1. The order is the
# spine's and is written to pins.txt for the integration notes.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

foreach channel {ing0 ing1} {
    set group($channel) [list ${channel}_valid ${channel}_ready ${channel}_start ${channel}_end {*}[bus ${channel}_data 32]]
}
set group(egr) [list egr_valid egr_ready egr_start egr_end {*}[bus egr_bytes 4] {*}[bus egr_status 4] {*}[bus egr_data 64]]
set south_pins [concat $group(ing0) $group(egr) $group(ing1)]

# West edge, south to north, between the ring and the lower SRAM of channel 0.
set west_pins [concat [bus scan_in 8] scan_en test_mode rst_core_n clk_core clk_egr rst_egr_n [bus scan_out 8]]

# Pins are spread evenly over a span of an edge, each on a track of its layer.
proc place_edge {pins edge layer from to} {
    set pitch [expr {($to - $from) / [llength $pins]}]
    set position [expr {$from + $pitch / 2}]
    set tech [ord::get_db_tech]
    set track_pitch [expr {double([[$tech findLayer $layer] getPitch]) / [$tech getDbUnitsPerMicron]}]
    foreach pin $pins {
        set on_track [expr {round($position / $track_pitch) * $track_pitch}]
        if {$edge eq "south"} {
            place_pin -pin_name $pin -layer $layer -location [list $on_track 0] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list 0 $on_track] -force_to_die_boundary
        }
        set position [expr {$position + $pitch}]
    }
}

set south_from [expr {[lindex $extent(u_ring0) 2] + $halo_plain_edge}]
set south_to [expr {[lindex $extent(u_ring1) 0] - $halo_plain_edge}]
set west_from [expr {[lindex $extent(u_ring0) 3] + $halo_pin_edge}]
set west_to [expr {[lindex $extent(u_buf0_b) 1] - $halo_plain_edge}]
place_edge $south_pins south $pin_layer(south) $south_from $south_to
place_edge $west_pins west $pin_layer(west) $west_from $west_to

set report [open $build/floorplan/pins.txt w]
foreach {edge pins} [list south $south_pins west $west_pins] {
    foreach pin $pins {
        set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
        set x [format %.2f [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
        set y [format %.2f [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        puts $report [join [list $pin $edge [[$box getTechLayer] getName] $x $y] "\t"]
    }
}
close $report

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] has no place"
    }
}

save_stage floorplan
