source $::env(FLOW_DIR)/common.tcl
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]
set start [clock milliseconds]

# Spare cells and the metal-programmable tie cells of the ID register; every other cell may only
# have an input pin moved from one net to another.
set spare_patterns {spare_* u_axi.u_revision.g_bit*}

proc refuse {line message} {
    puts "METAL ECO REFUSED: $message"
    if {$line ne ""} { puts "METAL ECO REFUSED: at '$line'" }
    exit 1
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc is_spare {inst} {
    foreach pattern $::spare_patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# CHANGE FILE
# One change a line, after a line 'level LEVEL': 'net NAME' declares a new net, 'connect INST/PIN NET' puts a pin on a net (taking
# it off the one it was on), 'disconnect INST/PIN' takes a pin off its net. Anything that would add,
# remove, move or resize a cell has no form here and is refused.
set stream [open $::env(ECO_CHANGES)]
set lines [split [read $stream] "\n"]
close $stream

set new_nets {}
set changes {}
foreach raw $lines {
    set line [string trim [lindex [split $raw "#"] 0]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set verb [lindex $words 0]
    switch -- $verb {
        level {
            if {$words ne [list level $level]} { refuse $line "this is the layout of $level" }
        }
        net {
            if {[llength $words] != 2} { refuse $line "a new net takes one name" }
            set name [lindex $words 1]
            if {[find_net $name] ne "NULL" || $name in $new_nets} { refuse $line "net $name already exists" }
            lappend new_nets $name
        }
        connect - disconnect {
            set count [expr {$verb eq "connect" ? 3 : 2}]
            if {[llength $words] != $count} { refuse $line "$verb takes [expr {$count - 1}] words" }
            set target [lindex $words 1]
            set slash [string last / $target]
            if {$slash < 1} { refuse $line "$target is not INSTANCE/PIN" }
            set inst_name [string range $target 0 [expr {$slash - 1}]]
            set pin_name [string range $target [expr {$slash + 1}] end]
            set inst [find_instance $inst_name]
            if {$inst eq "NULL"} { refuse $line "no cell $inst_name: the change needs a new cell" }
            set master [$inst getMaster]
            if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
                refuse $line "$inst_name is a [$master getName], which no metal change may rewire"
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                refuse $line "[$master getName] has no pin $pin_name: the change needs another cell or size"
            }
            if {[$iterm getSigType] in {POWER GROUND}} { refuse $line "$target is a supply pin" }
            set net_name [expr {$verb eq "connect" ? [lindex $words 2] : ""}]
            if {$net_name ne "" && [find_net $net_name] eq "NULL" && $net_name ni $new_nets} {
                refuse $line "no net $net_name; declare a new one with 'net $net_name'"
            }
            set old [$iterm getNet]
            if {![is_spare $inst]} {
                if {$verb eq "disconnect" || [$iterm isOutputSignal] || $old eq "NULL"} {
                    refuse $line "$target is a pin of $inst_name, which is no spare: only its input may move to another net"
                }
            }
            lappend changes [list $verb $iterm $net_name $line]
        }
        add - remove - delete - move - place - resize - swap - size - insert {
            refuse $line "'$verb' changes a cell, and a metal-only change keeps every cell where and what it is"
        }
        default {
            refuse $line "unknown change '$verb'"
        }
    }
}
if {![llength $changes]} { refuse "" "the change file changes nothing" }

# APPLY
foreach name $new_nets {
    odb::dbNet_create $block $name
}
set touched_nets [dict create]
set touched_cells [dict create]
set touched_pins {}
# Spares and their tie nets are dont_touch, which bars rewiring as well, so it is lifted for each
# change and set again.
proc with_touch {object script} {
    set touch [$object isDoNotTouch]
    $object setDoNotTouch 0
    uplevel 1 $script
    $object setDoNotTouch $touch
}

foreach change $changes {
    lassign $change verb iterm net_name line
    set inst [$iterm getInst]
    set old [$iterm getNet]
    with_touch $inst {
        if {$old ne "NULL"} {
            dict set touched_nets [$old getName] 1
            with_touch $old { $iterm disconnect }
        }
        if {$verb eq "connect"} {
            set net [find_net $net_name]
            with_touch $net { $iterm connect $net }
            dict set touched_nets [$net getName] 1
        }
    }
    dict set touched_cells [$inst getName] [expr {[is_spare $inst] ? "spare" : "logic"}]
    lappend touched_pins [list [$inst getName]/[[$iterm getMTerm] getName] \
        [expr {$old eq "NULL" ? "-" : [$old getName]}] [expr {$verb eq "connect" ? $net_name : "-"}]]
}

# Each changed net must keep one driver, unless it is left with no pin at all.
foreach name $new_nets {
    if {![dict exists $touched_nets $name]} { refuse "" "new net $name is given no pin" }
}
foreach name [dict keys $touched_nets] {
    set net [find_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers > 1} { refuse "" "net $name would have $drivers drivers" }
    if {$drivers == 0 && $loads > 0} { refuse "" "net $name would have loads and no driver" }
}

# The changed nets lose all their wire and are routed again in the routing session.
foreach name [dict keys $touched_nets] {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# RESULTS
save_stage patched
set stream [open eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] { puts $stream $name }
close $stream

set report [open eco_changes.rpt w]
puts $report "change file $::env(ECO_CHANGES)"
puts $report "cells [dict size $touched_cells], of them spare [llength [lsearch -all [dict values $touched_cells] spare]]"
foreach name [lsort [dict keys $touched_cells]] {
    puts $report "cell $name [[[find_instance $name] getMaster] getName] [dict get $touched_cells $name]"
}
puts $report "pins [llength $touched_pins]"
foreach pin $touched_pins {
    puts $report "pin [lindex $pin 0] from [lindex $pin 1] to [lindex $pin 2]"
}
puts $report "nets [dict size $touched_nets], new [llength $new_nets]"
foreach name [lsort [dict keys $touched_nets]] {
    puts $report "net $name [expr {$name in $new_nets ? "new" : "changed"}]"
}
puts $report "patch [expr {[clock milliseconds] - $start}] ms"
close $report
puts "METAL ECO patched: [dict size $touched_cells] cells, [llength $touched_pins] pins, [dict size $touched_nets] nets"
