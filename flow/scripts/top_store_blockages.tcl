# PARTIAL BLOCKAGES OVER THE COLUMN STORES' CORES
#
# The last global placement stops at an overflow of 0.16 (the hook before it
# gives the reason), and what it leaves above its target sits in the column
# stores' cores: in top r21's placement each store's 5,500 um2 filled 76 to
# 80% of its core against the target of 0.68, with free space in its own
# region beside it, and the tree stage took the cores to 82 to 88%, where the
# detailed route then kept most of its violations (column 2's middle). A
# lower target for the whole band (0.60, top r19) took only 3 to 7 points
# off the cores. Global placement takes no padding for single cells (a
# trial on the platform's small design: set_placement_padding -instances
# left the placer's cell area unchanged), but it does take a placement
# blockage's maximum density: the blocked share of the box counts as fixed
# area, so the cells of that box get TOP_STORE_DENSITY percent of the room
# that the target density gives them elsewhere.
#
# Sourced before the last global placement, this creates one such blockage
# over each column store's core, the box between the TOP_STORE_QUANTILE and
# 1 - TOP_STORE_QUANTILE quantiles of its cells' centres in x and in y, as
# the first global placement left them. Sourced after it, it removes them,
# so that the detailed placer and the repairs see no blockage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set store_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 && ![$blockage isSoft]} {
        lappend store_blockages $blockage
    }
}

if {[llength $store_blockages] > 0} {
    foreach blockage $store_blockages {
        odb::dbBlockage_destroy $blockage
    }
    utl::info FLW 904 "Removed [llength $store_blockages] partial blockages over the column stores' cores."
    return
}

set density $::env(TOP_STORE_DENSITY)
set quantile $::env(TOP_STORE_QUANTILE)
if {!($density > 0 && $density < 100)} {
    utl::error FLW 905 "TOP_STORE_DENSITY must lie between 0 and 100 percent, not $density."
}
if {!($quantile >= 0 && $quantile < 0.5)} {
    utl::error FLW 906 "TOP_STORE_QUANTILE must lie from 0 to under 0.5, not $quantile."
}

# Centres of each column store's cells, by the column's index.
array unset ::store_x
array unset ::store_y
foreach inst [$block getInsts] {
    if {![regexp {^g_column\[(\d+)\]\.u_column/} [string map {\\ {}} [$inst getName]] -> column]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
        continue
    }
    set box [$inst getBBox]
    lappend ::store_x($column) [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ::store_y($column) [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[array size ::store_x] == 0} {
    utl::error FLW 907 "No placed column store cells to place the blockages by."
}

proc store_quantile {values q} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int(floor($q * ([llength $sorted] - 1)))}]]
}

foreach column [lsort -integer [array names ::store_x]] {
    set x1 [store_quantile $::store_x($column) $quantile]
    set x2 [store_quantile $::store_x($column) [expr {1 - $quantile}]]
    set y1 [store_quantile $::store_y($column) $quantile]
    set y2 [store_quantile $::store_y($column) [expr {1 - $quantile}]]
    if {$x2 <= $x1 || $y2 <= $y1} {
        utl::error FLW 908 "Column store $column's cells span no area ($x1 $y1 $x2 $y2)."
    }
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setMaxDensity $density
    utl::info FLW 909 [format "Column store %d: %d cells, partial blockage of %s%% over x %.2f to %.2f, y %.2f to %.2f um." \
        $column [llength $::store_x($column)] $density \
        [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] \
        [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
}
