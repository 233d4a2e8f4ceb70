source $::env(FLOW_DIR)/common.tcl
set source $::env(SOURCE)

set description [open $::env(DESCRIPTION) w]
proc line {args} {
    puts $::description [join $args " "]
}
proc um {dbu} {
    format %.3f [microns $dbu]
}

# Edge that a shape touches, or "inside"
proc edge_of {box width height} {
    set edges {}
    if {[$box yMax] == $height} { lappend edges north }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == $width} { lappend edges east }
    expr {[llength $edges] == 1 ? [lindex $edges 0] : [llength $edges] ? [join $edges +] : "inside"}
}

proc shape {name direction use box width height} {
    line pin $name $direction $use [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]] [edge_of $box $width $height]
}

# Pins and obstructions of a LEF macro, as read into the database
proc describe_master {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    line size [um $width] [um $height]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                shape [$mterm getName] [$mterm getIoType] [$mterm getSigType] $box $width $height
            }
        }
    }
    foreach box [$master getObstructions] {
        line obstruction [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
}

# THE ABSTRACT THAT THE TOP WAS BUILT WITH
if {$source eq "top"} {
    read_db $::env(PREVIOUS_DB)
    set master [[ord::get_db] findMaster $partition_master]
    if {$master eq "NULL"} { error "$::env(PREVIOUS_DB) holds no master $partition_master" }
    describe_master $master
}

# THE PARTITION'S FINAL LAYOUT AND THE HAND-OFF LEF
# The LEF is read into the partition's own database, which holds no master of that name.
if {$source in {layout lef}} {
    read_db $::env(PREVIOUS_DB)
    set block [ord::get_db_block]
    if {[[ord::get_db] findMaster $level] ne "NULL"} { error "the database already holds a master $level" }
}

if {$source eq "lef"} {
    read_lef -library $::env(HANDOFF_LEF)
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} { error "$::env(HANDOFF_LEF) has no macro $level" }
    describe_master $master
}

if {$source eq "layout"} {
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} { error "the die does not start at 0 0: [$die xMin] [$die yMin]" }
    set width [$die xMax]
    set height [$die yMax]
    line size [um $width] [um $height]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                shape [$bterm getName] [$bterm getIoType] [$bterm getSigType] $box $width $height
            }
        }
    }

    # Edge and layer of each signal pin, from the settings that placed them
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            line expect $name any $supply_pin_layer
            continue
        }
        set side none
        foreach {candidate patterns} $pin_sides {
            foreach pattern $patterns { if {[string match $pattern $name]} { set side $candidate } }
        }
        set layer [expr {$side in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
        line expect $name $side $layer
    }

    # Layers that hold any shape: the cells' own, the signal routes and the supply wires
    set occupied {}
    set masters {}
    foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
    foreach master [dict values $masters] {
        foreach box [$master getObstructions] { dict set occupied [[$box getTechLayer] getName] [[$box getTechLayer] getType] }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { dict set occupied [[$box getTechLayer] getName] [[$box getTechLayer] getType] }
            }
        }
    }
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                        dict set occupied [$layer getName] [$layer getType]
                    }
                } else {
                    dict set occupied [[$box getTechLayer] getName] [[$box getTechLayer] getType]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            dict set occupied [[$decoder getLayer] getName] [[$decoder getLayer] getType]
        }
    }
    foreach layer [lsort [dict keys $occupied]] {
        if {[dict get $occupied $layer] ne "CUT"} { line occupied $layer }
    }
}

if {$source ni {top layout lef}} { error "unknown SOURCE $source" }
line complete
close $description
