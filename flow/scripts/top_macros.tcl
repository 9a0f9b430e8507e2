set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

set tile_channel 10.08   ;# between neighbouring tiles
set band_channel 10.26   ;# between a tile row and the band
set pin_channel  10.08   ;# between the pin edges of a facing pair
set back_gap     0.0     ;# the backs of two pairs abut
set x_grid       0.144
set y_grid       0.048   ;# puts the SRAM pins on M4 tracks

proc snap {value step direction} {
    set units [expr {$value / $step}]
    set units [expr {$direction eq "up" ? ceil($units - 1e-6) : floor($units + 1e-6)}]
    return [format %.3f [expr {$units * $step}]]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc width_of {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

# A row of facing pairs, west to east. The first macro of each pair is mirrored
# about the y axis, so that the pins of both face the channel between them.
# Neighbouring pairs stand back to back with no rows between them, because a
# row that short would reach no strap of one of the supplies.
proc row_width {instances pin_channel back_gap} {
    set width 0.0
    set index 0
    foreach inst $instances {
        set width [expr {$width + [width_of $inst]}]
        if {$index < [llength $instances] - 1} {
            set width [expr {$width + ($index % 2 ? $back_gap : $pin_channel)}]
        }
        incr index
    }
    return $width
}

proc place_pairs {instances x y pin_channel back_gap x_grid} {
    set index 0
    foreach inst $instances {
        set x [snap $x $x_grid up]
        place_fixed $inst $x $y [expr {$index % 2 ? "R0" : "MY"}]
        set x [expr {$x + [width_of $inst] + ($index % 2 ? $back_gap : $pin_channel)}]
        incr index
    }
    return $x
}

# TILES
# Tile j of the north row is placed as drawn, and tile j+4 below it is
# mirrored about the x axis, so that both pin edges face the band.
set tiles [instances_of mlse_tile]
if {[llength $tiles] != 8} {
    utl::error FLW 951 "Found [llength $tiles] tiles instead of 8."
}
set tile_width [width_of [lindex $tiles 0]]
set tile_height [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getHeight]]
set tile_pitch [expr {$tile_width + $tile_channel}]
set band_bottom [expr {$tile_height + $band_channel}]
set band_top [expr {$die_height - $tile_height - $band_channel}]

set outline_width [expr {4 * $tile_width + 3 * $tile_channel}]
if {abs($outline_width - $die_width) > 0.001 || abs($band_top - $band_bottom - $::env(BAND_HEIGHT)) > 0.001} {
    utl::error FLW 952 "The die of $die_width x $die_height um does not fit tiles of $tile_width x $tile_height um."
}

foreach tile $tiles {
    set name [string map {\\ {}} [$tile getName]]
    if {![regexp {tile\D*(\d+)} $name -> index] || $index > 7} {
        utl::error FLW 953 "Tile [$tile getName] has no index from 0 to 7."
    }
    set x [expr {($index % 4) * $tile_pitch}]
    if {$index < 4} {
        place_fixed $tile $x [expr {$die_height - $tile_height}] R0
    } else {
        place_fixed $tile $x 0 MX
    }
}
utl::info FLW 954 "Placed 8 tiles of $tile_width x $tile_height um at a pitch of $tile_pitch um, band from $band_bottom to $band_top um."

# ROWS
# Standard cells sit only between the tile rows. Rows beside the tiles would
# hold no logic and put supply rails on the die's edge.
set rows_removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < $tile_height - 0.001 || \
        [ord::dbu_to_microns [$box yMax]] > $die_height - $tile_height + 0.001} {
        odb::dbRow_destroy $row
        incr rows_removed
    }
}
utl::info FLW 959 "Removed $rows_removed rows beside the tiles."

# HISTORY MACROS
# One row per tap at the west end, banks west to east, tap 1 beside the north tiles.
set history_rows [dict create 1 {} 2 {}]
foreach inst [instances_of fakeregfile_64x64] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {u_tap(\d+)/.*g_bank\[(\d+)\]} $name -> tap bank]} {
        utl::error FLW 955 "History macro [$inst getName] belongs to no tap and bank."
    }
    dict lappend history_rows $tap [list $bank $inst]
}

set west_end 0.0
dict for {tap entries} $history_rows {
    set row [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
    set height [ord::dbu_to_microns [[[lindex $row 0] getMaster] getHeight]]
    if {$tap == 1} {
        set y [snap [expr {$band_top - $height}] $y_grid down]
    } else {
        set y [snap $band_bottom $y_grid up]
    }
    set west_end [expr {max($west_end, [place_pairs $row $pin_channel $y $pin_channel $back_gap $x_grid])}]
}

# COLUMN STORES
# Column c sits under tiles c and c+4. Its north row holds sample macros 0 to 2
# and tile c's decision macro, its south row sample macros 3 to 5 and tile
# c+4's decision macro. The decision macros take the east end of each row,
# below the tile's decision port.
set column_rows [dict create]
foreach inst [instances_of fakeram_256x64] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {g_column\[(\d+)\]\..*g_macro\[(\d+)\]} $name -> column macro]} {
        set side [expr {$macro < 3 ? "north" : "south"}]
        dict lappend column_rows $column,$side [list $macro $inst]
    } elseif {[regexp {g_tile\[(\d+)\]\..*u_store} $name -> tile]} {
        set side [expr {$tile < 4 ? "north" : "south"}]
        dict lappend column_rows [expr {$tile % 4}],$side [list 9 $inst]
    } else {
        utl::error FLW 956 "SRAM [$inst getName] belongs to no column store or decision store."
    }
}

set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
for {set column 0} {$column < 4} {incr column} {
    foreach side {north south} {
        set entries [dict get $column_rows $column,$side]
        if {[llength $entries] != 4} {
            utl::error FLW 957 "Column $column has [llength $entries] macros on its $side side instead of 4."
        }
        set row [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]

        # Each row is centred under its tile, and column 0 starts east of the history macros.
        set width [row_width $row $pin_channel $back_gap]
        set x [expr {max($column * $tile_pitch + ($tile_width - $width) / 2, $west_end + $pin_channel)}]
        if {$side eq "north"} {
            set y [snap [expr {$band_top - $macro_height}] $y_grid down]
        } else {
            set y [snap $band_bottom $y_grid up]
        }
        place_pairs $row $x $y $pin_channel $back_gap $x_grid
    }
}

utl::info FLW 958 "Placed 40 SRAMs in facing pairs."

