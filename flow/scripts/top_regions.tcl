# COLUMN AND PACKER REGIONS FOR GLOBAL PLACEMENT
#
# Top r4's global placement put column store 1's logic under tile 2 and split
# column store 2's logic on both sides of it, so that both stores' buses to
# their macros crossed each other in the band, and global routing did not
# converge there. Each column store named in TOP_REGION_COLUMNS, with the
# decision stores of its two tiles, is therefore placed inside an x-range of
# the band around its own macros while global placement runs. The range runs
# from the column's first sample macro, less its TOP_REGION_WEST margin, to
# its last decision macro, plus its TOP_REGION_EAST margin (um), over the
# band's full height.
#
# With the columns held apart, the packer split into three clusters, one by
# each column's landing registers, and its rotators' control then crossed the
# band (top r5, -804 ps placed). TOP_PACKER_BETWEEN, which names two columns,
# holds the packer in the channel between their regions; in its one trial,
# with column 0 held too, global placement diverged (GPL-0307), and the flow
# does not set it.
#
# Global placement reads only the macros and tap cells of a region's own
# group, so those that lie inside a region join its group too.
#
# Sourced before the first global placement, where no region exists yet, it
# creates them. Sourced after the last one, it releases them, so that the
# resizer and the detailed placer are not held to the ranges.

set block [ord::get_db_block]
set mode create
foreach group [$block getGroups] {
    if {[string match column_region_* [$group getName]] || [$group getName] eq "packer_region"} {
        set mode release
    }
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

if {$mode eq "release"} {
    set released 0
    foreach group [$block getGroups] {
        if {![string match column_region_* [$group getName]] && [$group getName] ne "packer_region"} {
            continue
        }
        set region [$group getRegion]
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} {
            odb::dbRegion_destroy $region
        }
        incr released
    }
    set expected [expr {[llength $::env(TOP_REGION_COLUMNS)] + ([info exists ::env(TOP_PACKER_BETWEEN)] ? 1 : 0)}]
    if {$released != $expected} {
        utl::error FLW 984 "Released $released regions instead of $expected."
    }
    utl::info FLW 985 "Released $released regions."
    return
}

# BAND
set band_bottom {}
set band_top {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$band_bottom eq "" || [$box yMin] < $band_bottom} { set band_bottom [$box yMin] }
    if {$band_top eq "" || [$box yMax] > $band_top} { set band_top [$box yMax] }
}

# TOP_REGION_WEST and TOP_REGION_EAST give one margin for every column, or
# one a column in the order of TOP_REGION_COLUMNS.
set dbu [$block getDbUnitsPerMicron]
# The flow sources this file inside a procedure, so what the procedures below
# share lives in the global namespace.
set ::band_bottom $band_bottom
set ::band_top $band_top
set ::dbu $dbu
proc region_margin {name index} {
    global dbu
    set margins $::env($name)
    if {[llength $margins] == 1} {
        return [expr {round($margins * $dbu)}]
    }
    if {[llength $margins] != [llength $::env(TOP_REGION_COLUMNS)]} {
        utl::error FLW 986 "$name gives [llength $margins] margins for [llength $::env(TOP_REGION_COLUMNS)] columns."
    }
    return [expr {round([lindex $margins $index] * $dbu)}]
}

# MEMBERS
# A column's logic, its sample macros, and the decision stores of tiles c
# and c+4 with their macros. The core reset copies of the column's packer
# logic, column store, commit registers and two decision stores are top-level
# flops, named by their bit ($_DFF_P_ after synthesis), and join it too, as
# do the column's flag event registers.
#
# The band's flag event registers join column 2's region. Its west edge lies
# near the middle of the band, so that neither the hop from column 3 nor the
# hop to the configuration segment at the west end crosses much more than
# half the band.
proc member_column {name} {
    if {[regexp {^g_column\[(\d+)\]\.} $name -> column]} {
        return $column
    }
    if {[regexp {^g_tile\[(\d+)\]\.u_store/} $name -> tile]} {
        return [expr {$tile % 4}]
    }
    if {[regexp {^(?:packer_column|column_store|commit)_rst_n\[(\d+)\]\$} $name -> column]} {
        return $column
    }
    if {[regexp {^decision_rst_n\[(\d+)\]\$} $name -> tile]} {
        return [expr {$tile % 4}]
    }
    if {[regexp {^column_(?:overflow|underrun|late)_event\[(\d+)\]\$} $name -> column]} {
        return $column
    }
    if {[regexp {^band_(?:overflow|underrun|late)_event\$} $name]} {
        return 2
    }
    return -1
}

# REGION
# Creates region NAME over x1..x2 of the band. Movable cells for which
# MEMBER_TEST (a command prefix, called with the cell's plain name) is true
# join its group, and so do the fixed cells and macros inside the range,
# whoever owns them. A fixed member outside the range is an error.
proc build_region {name x1 x2 member_test} {
    global band_bottom band_top dbu
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $band_bottom $x2 $band_top
    set group [odb::dbGroup_create $region $name]
    set cell_area 0
    set fixed_area 0
    set cells 0
    set fixed 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set is_member [{*}$member_test [plain_name $inst]]
        if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
            if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] < $band_top && [$box yMax] > $band_bottom} {
                $group addInst $inst
                set fixed_area [expr {$fixed_area + double([$box getDX]) * [$box getDY]}]
                incr fixed
            } elseif {$is_member} {
                utl::error FLW 982 "Macro [$inst getName] of $name lies outside its region."
            }
        } elseif {$is_member} {
            $group addInst $inst
            set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
            incr cells
        }
    }
    if {$cells == 0} {
        utl::error FLW 989 "Region $name has no cells to place."
    }
    set region_area [expr {double($x2 - $x1) * ($band_top - $band_bottom)}]
    utl::info FLW 983 [format "Region %s %.2f to %.2f um: %d cells, %d fixed, utilization %.1f%%." \
        $name [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] $cells $fixed \
        [expr {100.0 * $cell_area / ($region_area - $fixed_area)}]]
}

proc is_column_member {column name} {
    return [expr {[member_column $name] == $column}]
}

proc is_packer_member {name} {
    return [string match u_packer/* $name]
}

# COLUMNS
set column_index -1
foreach column $::env(TOP_REGION_COLUMNS) {
    incr column_index
    set x_min {}
    set x_max {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [member_column [plain_name $inst]] != $column} {
            continue
        }
        set box [$inst getBBox]
        if {$x_min eq "" || [$box xMin] < $x_min} { set x_min [$box xMin] }
        if {$x_max eq "" || [$box xMax] > $x_max} { set x_max [$box xMax] }
    }
    if {$x_min eq ""} {
        utl::error FLW 981 "Column $column has no macros to place its region by."
    }
    set x1 [expr {max([[$block getDieArea] xMin], $x_min - [region_margin TOP_REGION_WEST $column_index])}]
    set x2 [expr {min([[$block getDieArea] xMax], $x_max + [region_margin TOP_REGION_EAST $column_index])}]
    build_region column_region_$column $x1 $x2 [list is_column_member $column]
}

# PACKER
# Between the regions of the two columns named, over the band's full height.
if {[info exists ::env(TOP_PACKER_BETWEEN)]} {
    lassign $::env(TOP_PACKER_BETWEEN) west_column east_column
    set west_region [$block findRegion column_region_$west_column]
    set east_region [$block findRegion column_region_$east_column]
    if {$west_region eq "NULL" || $east_region eq "NULL"} {
        utl::error FLW 987 "TOP_PACKER_BETWEEN names columns $west_column and $east_column, which have no regions."
    }
    set x1 [[lindex [$west_region getBoundaries] 0] xMax]
    set x2 [[lindex [$east_region getBoundaries] 0] xMin]
    if {$x2 <= $x1} {
        utl::error FLW 988 "The regions of columns $west_column and $east_column leave no channel for the packer."
    }
    build_region packer_region $x1 $x2 is_packer_member
}
