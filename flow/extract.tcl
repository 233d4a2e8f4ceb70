# Parasitics of a layout for flat timing, extracted by OpenROAD from its DEF (LEFS, DEF, SPEF). The router's own
# extraction read the top's clk trunk 6.3 ps lighter than sign-off's on the same layout (run xg1), which put the
# top's hold 5 to 6 ps below the flow at sign-off (run gx1), so flat timing and the top's ECO read these instead.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# CUT RESISTANCE
# The cuts take the platform's resistances (setRC.tcl, in kOhm), which the rules leave out.
set stream [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $stream
if {$cuts == 0} {
    error "no via resistance found in $platform/setRC.tcl"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)

# Every signal net with two pins or more is listed beside the SPEF, for the check to find each one in the SPEF read.
set listing [open [file rootname $::env(SPEF)].nets w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { puts $listing [$net getName] }
}
close $listing
