# CLASSES BY INSTANCE NAME
# The flow's commands name what they insert. A buffer or inverter under any other name
# came from synthesis.
set classes {
    {^input\d}          port_in
    {^output\d}         port_out
    {^port_buffer}      port_eco
    {^load_slew}        slew
    {^max_length}       length
    {^rebuffer}         setup
    {^slew_buffer}      slew_eco
    {^hold}             hold
    {^clkbuf}           tree
    {^clkload}          tree
}

proc is_repeater {master} {
    regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc class_of {name} {
    foreach {pattern class} $::classes {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return synthesis
}

# Module of a pin owner: the first part of its hierarchical name, with the tile and
# SRAM indices folded. Cells that synthesis named without hierarchy count as glue.
proc module_of {name} {
    set name [string map {\\ ""} $name]
    set first [lindex [split $name .] 0]
    regsub {\[\d+\]$} $first {} first
    if {[regexp {^u_tile\d+$} $first]} {
        return tile
    }
    if {[regexp {^u_(act|wgt|acc|exp)_sram\d+$} $first -> store]} {
        return ${store}_sram
    }
    if {$first eq $name || [string match _* $first]} {
        return glue
    }
    return [string map {u_ ""} $first]
}

# DIE REGIONS
# The top's rows lie in strips between the spine and the tile rows, in the channels
# between the SRAM pairs and between the tiles, and at the ends of the spine.
# Run once the database is read: region_of takes its result and the global micron.
proc find_regions {block} {
    global spine_low spine_high tile_low_top tile_high_bottom tile_boxes has_macros
    set die [$block getDieArea]
    set spine_low 1e12
    set spine_high -1e12
    set tile_low_top -1e12
    set tile_high_bottom 1e12
    set tile_boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {[$master getName] eq "gemm_tile"} {
            lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box yMax] < ([$die yMax] / 2)} {
                set tile_low_top [expr {max($tile_low_top, [$box yMax])}]
            } else {
                set tile_high_bottom [expr {min($tile_high_bottom, [$box yMin])}]
            }
        } else {
            set spine_low [expr {min($spine_low, [$box yMin])}]
            set spine_high [expr {max($spine_high, [$box yMax])}]
        }
    }
    set has_macros [llength $tile_boxes]
}

proc region_of {x y} {
    global has_macros spine_low spine_high tile_low_top tile_high_bottom tile_boxes
    if {!$has_macros} {
        return core
    }
    if {$y >= $spine_low && $y <= $spine_high} {
        return spine
    }
    if {$y > $tile_low_top && $y < $spine_low} {
        return south_strip
    }
    if {$y > $spine_high && $y < $tile_high_bottom} {
        return north_strip
    }
    foreach box $tile_boxes {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1 && $x > $x1 && $x < $x1 + 20 * $::micron} {
            return tile_channel
        }
    }
    return die_edge
}
