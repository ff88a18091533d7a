# Gray pointer placement groups

# Fence each pointer register with its synchronizer flops and the inverters between them, where
# global placement put them. Without a fence the synchronizer follows its core-side loads and one
# bit of a bus can cross through repair buffers on a long wire, which widens the bus's spread at
# the first stage. Detailed placement then keeps the bus inside its fence and other cells out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_w [[$row getSite] getWidth]
set row_h [[$row getSite] getHeight]
set core [$block getCoreArea]
set group_density 0.45
set group_min_rows 4
set group_gap [expr {2 * $row_h}]

# Find instances by a pattern on their unescaped names
proc gray_find {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# Walk back from a data pin through inverters and buffers, collecting them
proc gray_path_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} break
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

# Boxes that a fence must stay clear of: placement blockages, macros with their halo, and fences
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(1.08 * $dbu)}]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Free row area inside a box, after fixed cells such as taps and row ends
proc gray_free_area {box rows fixed} {
    lassign $box x0 y0 x1 y1
    set free 0.0
    foreach list [list $rows $fixed] sign {1 -1} {
        foreach other $list {
            lassign $other a0 b0 a1 b1
            set w [expr {min($x1, $a1) - max($x0, $a0)}]
            set h [expr {min($y1, $b1) - max($y0, $b0)}]
            if {$w > 0 && $h > 0} {
                set free [expr {$free + $sign * double($w) * $h}]
            }
        }
    }
    return $free
}

proc gray_overlaps {box blocked} {
    lassign $box x0 y0 x1 y1
    foreach other $blocked {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# Rows and fixed cells, for the free area of a fence
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Place a fence on each bus
set buses {}
for {set lane 0} {$lane < 4} {incr lane} {
    set buffer "g_lane\\\[$lane\\\]\\.u_lane_rx\\.u_buffer"
    lappend buses "lane${lane}_write" "^$buffer\\.write_code\\\[\\d+\\\]" "^$buffer\\.u_write_code_sync\\.sync_stage\[12\]\\\[\\d+\\\]"
    lappend buses "lane${lane}_read" "^$buffer\\.read_code\\\[\\d+\\\]" "^$buffer\\.u_read_code_sync\\.sync_stage\[12\]\\\[\\d+\\\]"
}
foreach {name pointer_pattern sync_pattern} $buses {
    set pointers [gray_find $block $pointer_pattern]
    set syncs [gray_find $block $sync_pattern]
    if {[llength $pointers] < 2 || [llength $syncs] != 2 * [llength $pointers]} {
        puts "gray: FAIL $name has [llength $pointers] pointer and [llength $syncs] synchronizer flops"
        exit 1
    }

    # Collect the inverters between each pointer flop and its first stage
    set members [concat $pointers $syncs]
    foreach sync $syncs {
        if {![regexp {sync_stage1} [$sync getName]]} continue
        foreach cell [gray_path_cells [$sync findITerm D]] {
            if {[lsearch -exact $members $cell] < 0} {
                lappend members $cell
            }
        }
    }

    # Size the fence from the members' area, centred where the first placement put them
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set row_count [expr {max($group_min_rows, int(ceil(sqrt($area / $group_density) / $row_h)))}]
    set height [expr {$row_count * $row_h}]
    set width [expr {int(ceil($area / $group_density / $height / $site_w)) * $site_w}]
    set center_x [expr {$sum_x / [llength $members]}]
    set center_y [expr {$sum_y / [llength $members]}]

    # Snap to rows and sites inside the core, then step away from macros and other fences
    set placed ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12} {
        foreach axis {y x} {
            set x0 [expr {$center_x - $width / 2.0}]
            set y0 [expr {$center_y - $height / 2.0}]
            if {$axis eq "y"} {
                set y0 [expr {$y0 + $step * ($height + $group_gap)}]
            } else {
                set x0 [expr {$x0 + $step * ($width + $group_gap)}]
            }
            set x0 [expr {[$core xMin] + round(($x0 - [$core xMin]) / $site_w) * $site_w}]
            set y0 [expr {[$core yMin] + round(($y0 - [$core yMin]) / $row_h) * $row_h}]
            set x0 [expr {max([$core xMin], min($x0, [$core xMax] - $width))}]
            set y0 [expr {max([$core yMin], min($y0, [$core yMax] - $height))}]
            set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
            if {![gray_overlaps $box $blocked] && [gray_free_area $box $rows $fixed] >= $area / $group_density} {
                set placed $box
                break
            }
        }
        if {$placed ne ""} break
    }
    if {$placed eq ""} {
        puts "gray: FAIL no free place for the $name fence near ([expr {$center_x / $dbu}], [expr {$center_y / $dbu}])"
        exit 1
    }
    lassign $placed x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $group_gap}] [expr {$y0 - $group_gap}] [expr {$x1 + $group_gap}] [expr {$y1 + $group_gap}]]

    # Create the fence and its group
    set region [odb::dbRegion_create $block "gray_$name"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]
    set group [odb::dbGroup_create $region "gray_$name"]
    foreach inst $members {
        $group addInst $inst
        $inst setLocation [expr {int($x0 + $x1) / 2}] [expr {int($y0 + $y1) / 2}]
    }
    puts [format "gray: %s fence of %d cells at (%.3f, %.3f) %.3f x %.3f um" $name [llength $members] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}
