source $::env(FLOW_DIR)/common.tcl
open_stage SS

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

# SWAP
# Each scan flop keeps the instance name, so the flop's name still matches the RTL register.
# SI loops back to the flop's own QN until the chains are stitched after global placement.
set swapped [dict create]
set kept [dict create]
set excluded {}
set found {}
if {[info exists scan_excluded]} {
    set excluded $scan_excluded
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set pattern ""
    foreach candidate $excluded {
        if {[string match $candidate [$inst getName]]} {
            set pattern $candidate
        }
    }
    if {$pattern ne "" && [$master isSequential]} {
        dict incr kept "$name, [$inst getName] (kept out of the chains)"
        lappend found $pattern
        continue
    }
    set twin ""
    foreach {plain scan} $scan_flops {
        if {[string match ${plain}* $name]} {
            set twin [$db findMaster [string map [list $plain $scan] $name]]
        }
    }
    if {$twin eq ""} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
            dict incr kept $name
        }
        continue
    }
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }

    set inst_name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    dict incr swapped "$name -> [$twin getName]"
}
global_connect

# REPORT
set report [open scan_swap.rpt w]
set total 0
dict for {pair count} $swapped {
    puts $report [format "swapped %7d  %s" $count $pair]
    incr total $count
}
dict for {name count} $kept {
    if {[string match "*(kept out of the chains)" $name]} {
        puts $report [format "kept    %7d  %s" $count $name]
    } else {
        puts $report [format "kept    %7d  %s (no scan twin)" $count $name]
    }
}
foreach pattern $excluded {
    if {$pattern ni $found} {
        error "scan_excluded: $pattern matches no register of this level"
    }
}
close $report
puts "SCAN swapped $total flops, [tcl::mathop::+ 0 {*}[dict values $kept]] sequential cells kept"

save_stage scan
