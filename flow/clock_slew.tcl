source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set clock_slew_max_ps 60                ;# sign-off's limit for ASAP7, at registers' clock pins at TT

# One corner's Liberty alone, since several corners in one session mix their delays.
open_stage $corner
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SLEW AT CLOCK PINS
# Worst of rise and fall at each clock pin of a register, memory or block that the clock reaches
set figures [open $::env(FIGURES) w]
puts $figures "corner $corner"
puts $figures "bound_ps $clock_slew_max_ps"
set block_masters [expr {[info exists partition_master] ? [list $partition_master] : {}}]
foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -clock_pins]
    puts $figures "clock [get_name $clock] [llength $pins]"
    foreach pin $pins {
        set master [get_name [[$pin instance] cell]]
        if {$master in $clock_memories} {
            set kind memory
        } elseif {$master in $block_masters} {
            set kind block
        } else {
            set kind register
        }
        set slew [get_property $pin slew_max]
        puts $figures [format "pin %s %s %.2f %s" [get_name $clock] $kind $slew [get_full_name $pin]]
    }
}
puts $figures complete
close $figures
puts "CLOCK SLEW $corner written to $::env(FIGURES)"
