# ===========================================================================
# supply_shapes.tcl  supply wires, vias and macro pins, as a table
# ===========================================================================

# SHAPES_DB: the final database; SHAPES_OUT: the table, one shape a line
#   NET wire LAYER XMIN YMIN XMAX YMAX
#   NET via  CUT_LAYER XMIN YMIN XMAX YMAX CUTS BOTTOM TOP
#   NET pin  LAYER XMIN YMIN XMAX YMAX INSTANCE
foreach name {SHAPES_DB SHAPES_OUT} {
    if {![info exists ::env($name)]} {
        error "supply_shapes.tcl: $name is not set"
    }
}

read_db $::env(SHAPES_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

set out [open $::env(SHAPES_OUT).part w]
set counts [dict create]

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]

    # Straps, rails and their vias
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out [join [list $name wire [[$box getTechLayer] getName] \
                    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
                dict incr counts "$name wire"
                continue
            }
            set via [$box getBlockVia]
            if {$via ne "NULL"} {
                if {![$via hasParams]} {
                    error "supply_shapes.tcl: via [$via getName] of $name has no cut array"
                }
                set params [$via getViaParams]
                set cuts   [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                set cut    [[$params getCutLayer] getName]
                set bottom [[$params getBottomLayer] getName]
                set top    [[$params getTopLayer] getName]
            } else {
                set via [$box getTechVia]
                set cuts 0
                foreach shape [$via getBoxes] {
                    if {[[$shape getTechLayer] getType] eq "CUT"} {
                        incr cuts
                        set cut [[$shape getTechLayer] getName]
                    }
                }
                set bottom [[$via getBottomLayer] getName]
                set top    [[$via getTopLayer] getName]
            }
            if {$cuts < 1} {
                error "supply_shapes.tcl: a via of $name at [$box getViaXY] has no cut"
            }
            puts $out [join [list $name via $cut \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $cuts $bottom $top]]
            dict incr counts "$name via"
        }
    }

    # Supply pins of hard macros
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getType] ne "ROUTING"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                puts $out [join [list $name pin [[$shape getTechLayer] getName] \
                    [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] [$inst getName]]]
                dict incr counts "$name pin"
            }
        }
    }
}

close $out
file rename -force $::env(SHAPES_OUT).part $::env(SHAPES_OUT)
dict for {key count} $counts {
    puts "shapes $key $count"
}
