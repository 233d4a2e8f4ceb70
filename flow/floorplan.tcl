source $::env(FLOW_DIR)/common.tcl

read_lefs
read_libs SS
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# AREA
set block [ord::get_db_block]
set scan_twins {}
foreach {plain scan} $scan_flops {
    dict set scan_twins $plain $scan
}

# Flops are counted at the size of their scan twins, which replace them right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    dict for {plain scan} $scan_twins {
        if {[string match $plain* $name]} {
            set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
            if {$twin ne "NULL"} {
                set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
            }
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "FLOORPLAN cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# OUTLINE
source $::env(FLOW_DIR)/$level/outline.tcl
puts [format "FLOORPLAN die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site

# TRACKS
source $platform/openRoad/make_tracks.tcl

save_stage floorplan
