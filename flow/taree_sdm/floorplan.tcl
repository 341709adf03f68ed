# taree_sdm floorplan: two rows of four tiles around a central spine

set tech [$db getTech]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# macros by query; a tile's or a buffer's index is the first number in its name
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    regexp {(\d+)} [$inst getName] -> index
    if {[$master getName] eq "sdm_tile"} {
        dict set tiles $index $inst
    } elseif {[$master getName] eq "fakeram_256x128"} {
        dict set srams $index $inst
    }
}
set columns [expr {[dict size $tiles] / 2}]
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[dict get $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# outline
# Content is the cells at scan size, the SRAMs and the tile outlines. It fills
# the core less the keep-out to the utilization, and the keep-out is a share
# of the die, so the size is found by a few rounds.
set outline_area [expr {[dict size $tiles] * $tile_width * $tile_height \
    + [dict size $srams] * $sram_width * $sram_height}]
set content [expr {[scan_cell_area] + $outline_area}]
# The die, not the core, carries the ratio, and the core inside it is rounded
# to whole rows and the die's width to whole sites.
# With the die at ratio a, a core of height h has the area (a (h + 2 m) - 2 m) h,
# whose root in h is taken afresh for the keep-out of each pass's die.
set core_height [expr {sqrt($content / $core_utilization / $core_aspect)}]
set b [expr {2 * $core_margin * ($core_aspect - 1)}]
foreach pass {1 2 3 4 5 6} {
    set die_height [expr {$core_height + 2 * $core_margin}]
    set core_area [expr {$content / $core_utilization + $keepout_share * $core_aspect * $die_height * $die_height}]
    set core_height [expr {(-$b + sqrt($b * $b + 4 * $core_aspect * $core_area)) / (2 * $core_aspect)}]
}
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {round($core_aspect * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $core_margin}]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
    $die_width $die_height $core_width $core_height [expr {$content - $outline_area}] $outline_area]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# tiles
# North row R0 and south row MX, so that every tile's south edge, with its
# pins, faces the spine. Origins sit on the M4 and M5 pitch, which puts the
# pins of both orientations on the top's tracks.
# The step from one origin to the next is rounded down to the pitch, so that
# no channel is wider than its limit.
set pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set tile_step [expr {floor(($tile_width + $tile_channel) / $pitch + 1e-6) * $pitch}]
set row_width [expr {($columns - 1) * $tile_step + $tile_width}]
set west_edge [expr {round(($x0 + ($core_width - $row_width) / 2) / $pitch) * $pitch}]
dict for {index inst} $tiles {
    set column [expr {$index % $columns}]
    set x [expr {$west_edge + $column * $tile_step}]
    if {$index < $columns} {
        set y [expr {floor(($y1 - $tile_height) / $pitch) * $pitch}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    } else {
        set y [expr {ceil($y0 / $pitch) * $pitch}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX
    }
    $inst setPlacementStatus FIRM
}
set spine_bottom [expr {$y0 + $tile_height}]
set spine_top [expr {$y1 - $tile_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# monitor keep-out
# A square of a share of the die, centred a third of the way from the west
# edge at mid-height: no cells, and no wires on M1 to M4.
set keepout_side [expr {sqrt($keepout_share * $die_width * $die_height)}]
set keepout_area [expr {$keepout_side * $keepout_side}]
set kx0 [expr {round(($die_width / 3 - $keepout_side / 2) / $site_width) * $site_width}]
set ky0 [expr {round(($die_height / 2 - $keepout_side / 2) / $row_height) * $row_height}]
set kx1 [expr {$kx0 + round($keepout_side / $site_width) * $site_width}]
set ky1 [expr {$ky0 + round($keepout_side / $row_height) * $row_height}]
create_blockage -region [list $kx0 $ky0 $kx1 $ky1]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($kx0 * $dbu)}] \
        [expr {round($ky0 * $dbu)}] [expr {round($kx1 * $dbu)}] [expr {round($ky1 * $dbu)}]
}
# Rows are cut a row and a few sites clear of the keep-out, so that it gets no
# taps and no cell shares a rail with its blocked edge.
set cut_x0 [expr {round(($kx0 - 1.0) * $dbu)}]
set cut_x1 [expr {round(($kx1 + 1.0) * $dbu)}]
set cut_y0 [expr {round(($ky0 - $row_height) * $dbu)}]
set cut_y1 [expr {round(($ky1 + $row_height) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1} continue
    set name [$row getName]
    set row_site [$row getSite]
    set step [$row_site getWidth]
    set orient [$row getOrient]
    lassign [$row getOrigin] rx ry
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_x0 - $rx) / $step}]
    set east_start [expr {$rx + (($cut_x1 - $rx + $step - 1) / $step) * $step}]
    set east_sites [expr {$count - ($east_start - $rx) / $step}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $rx $ry $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $east_start $ry $orient HORIZONTAL $east_sites $step
    }
}

# segment buffers
# Buffers t and t+4 stand upright as a pair at the west edge of tile column t,
# or as near east of it as the keep-out and the pair before allow. They stand
# back to back: the west one R0 with its pins facing west, the east one MY
# with its pins facing east, and a soft strip on each pin side is kept for
# hold cells.
set sram_y [expr {round(($spine_middle - $sram_height / 2) / $row_height) * $row_height}]
set sram_top [expr {$sram_y + $sram_height}]
set free_from $x0
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {max($west_edge + $column * $tile_step, $free_from + $hold_strip)}]
    if {$x - $hold_strip < $kx1 && $x + 2 * $sram_width + $hold_strip > $kx0} {
        set x [expr {$kx1 + $hold_strip}]
    }
    set x [expr {ceil($x / $site_width) * $site_width}]
    set west_sram [dict get $srams $column]
    set east_sram [dict get $srams [expr {$column + $columns}]]
    place_macro -macro_name [$west_sram getName] -location [list $x $sram_y] -orientation R0
    place_macro -macro_name [$east_sram getName] -location [list [expr {$x + $sram_width}] $sram_y] -orientation MY
    $west_sram setPlacementStatus FIRM
    $east_sram setPlacementStatus FIRM
    set east [expr {$x + 2 * $sram_width}]
    create_blockage -soft -region [list [expr {$x - $hold_strip}] $sram_y $x $sram_top]
    create_blockage -soft -region [list $east $sram_y [expr {$east + $hold_strip}] $sram_top]
    if {$column == 0} { set first_pair $x }
    dict set pair_east $column $east
    set free_from [expr {$east + $hold_strip + $feeder_strip}]
}

# spine regions
# The loader holds the west end and the collector the east end of the spine,
# and the slave the middle of the band above the SRAMs. Like the tile's
# regions, these only steer the first global placement.
proc members {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}
proc group_area {insts} {
    global dbu
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}
# A region of the group's area at the core utilization, at most as wide as
# the room between xa and xb, centred on them and on y.
proc add_region {name pattern xa xb y} {
    global block dbu site_width row_height core_utilization spine_bottom spine_top
    set insts [members $pattern]
    if {![llength $insts]} return
    set area [expr {[group_area $insts] / $core_utilization}]
    set width [expr {min($xb - $xa, sqrt($area))}]
    set height [expr {min($spine_top - $spine_bottom, $area / $width)}]
    set x0 [expr {round(($xa + $xb - $width) / 2 / $site_width) * $site_width}]
    set y0 [expr {round(max($spine_bottom, $y - $height / 2) / $row_height) * $row_height}]
    set x1 [expr {$x0 + round($width / $site_width) * $site_width}]
    set y1 [expr {min($spine_top, $y0 + ceil($height / $row_height) * $row_height)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts [format "region %-10s %6d cells in %.2f %.2f %.2f %.2f" $name [llength $insts] $x0 $y0 $x1 $y1]
}
add_region loader $loader_pattern $x0 [expr {$first_pair - $hold_strip}] $spine_middle
add_region collector $collector_pattern $free_from $x1 $spine_middle

# The east buffer of each pair faces east, so its feeder is held in a strip
# beyond its hold strip. Left free, the placer drew it west toward the tile's
# record pins, behind the buffer's back.
dict for {column east} $pair_east {
    set index [expr {$column + $columns}]
    set strip [expr {$east + $hold_strip}]
    add_region feeder_$index "^u_feeder_${index}\\." $strip [expr {$strip + $feeder_strip}] $spine_middle
}
set band [expr {$spine_top - $sram_top}]
add_region slave $slave_pattern [expr {$die_width / 2 - $band}] [expr {$die_width / 2 + $band}] \
    [expr {($sram_top + $spine_top) / 2}]

# pins
# The streams enter and leave at the spine's ends. The rest come from the
# north, over the middle two tile columns, on M7 above the tiles.
proc port_names {pattern} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
}
set_io_pin_constraint -pin_names [port_names {^s_axis_seg_}] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [port_names {^m_axis_alpha_}] -region right:$spine_bottom-$spine_top
set north_from [expr {$die_width / 4}]
set north_to [expr {3 * $die_width / 4}]
set_io_pin_constraint -pin_names [port_names {^(s_axil_|clk|cfg_clk|rst_n|cfg_rst_n|scan_)}] \
    -region top:$north_from-$north_to
place_pins -hor_layers M4 -ver_layers M7

# supply grid
# M1 and M2 rails and M5 and M6 straps in the spine, M7 straps over everything
# that reach the tiles' M6 pins, and M8 and M9 for the bumps. The rails join
# through M2 as in the tile, since a stack from M1 straight to M5 broke the
# deck's V1 corner spacing (V1.S.3). The M6-M7 and M8-M9 vias need a wider
# cut pitch than pdngen takes by itself.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE

# bump array
# Columns and rows at the bump pitch, centred on the die, with every pad
# inside the core. A VSS and a VDD strap are centred on each column on M9 and
# on each row on M8, so every pad covers three M9 straps of its own net.
# The deck states 2 um as the widest M8 and M9 wire (M8.W.5, M9.W.5), so the
# pad exits get more straps rather than wider ones to stay within the current
# density limit. Straps over 1 um wide keep 1 um apart (M8.S.8, M9.S.8).
set strap_width 1.5
set strap_spacing 1.0
set strap_pitch 5.0
if {abs(fmod($bump_pitch, $strap_pitch)) > 1e-6} {
    error "bump pitch $bump_pitch is not a multiple of the $strap_pitch um strap pitch"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set strap_grid [expr {[[$tech findLayer M9] getPitch] / double($dbu)}]
# pdngen centres the VSS strap of each pair on the offset, and the VDD strap
# follows a width and a spacing later.
proc strap_offset {die_low die_high core_low} {
    global bump_pitch bump_pad strap_width strap_spacing strap_pitch strap_grid
    set span [expr {$die_high - $die_low - 2 * ($core_low - $die_low) - $bump_pad}]
    set count [expr {int(floor($span / $bump_pitch)) + 1}]
    set first [expr {($die_low + $die_high) / 2.0 - ($count - 1) * $bump_pitch / 2.0}]
    set offset [expr {fmod($first - ($strap_width + $strap_spacing) / 2 - $core_low, $strap_pitch)}]
    if {$offset < $strap_width / 2} { set offset [expr {$offset + $strap_pitch}] }
    return [expr {round($offset / $strap_grid) * $strap_grid}]
}
set m9_offset [strap_offset [expr {[$die xMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] \
    [expr {[$core xMin] / double($dbu)}]]
set m8_offset [strap_offset [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}]]

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $m8_offset
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $m9_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Each SRAM draws about 13 mA through its own 16.7 um width, so it gets a
# grid of its own, bound to the instance: M7 at twice the core grid's density,
# and M5 and M6 at four times it. At 5.4 um the M5 straps over a mirrored SRAM
# carried 2.2 mA/um against the 1.1 that their thickness allows.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells fakeram_256x128 -halo $macro_halo
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.7
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid sram_grid -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram_grid -layers {M7 M8}

# The spine's M5 and M6 straps stop a halo short of the tiles. Run up to the
# edge, an M5 strap stood right over a tile's scan_in pin and the router could
# not reach it.
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells sdm_tile -halo $macro_halo
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
