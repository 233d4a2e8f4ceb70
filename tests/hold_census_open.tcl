source $::env(FLOW_DIR)/common.tcl
read_db $::env(PREVIOUS_DB)

# Leaves one hold cell's output unconnected, for the census to refuse
set inst [[ord::get_db_block] findInst $::env(OPEN_CELL)]
if {$inst eq "NULL"} { error "no instance $::env(OPEN_CELL)" }
set output [$inst findITerm Y]
set net [$output getNet]
if {$net eq "NULL"} { error "$::env(OPEN_CELL)/Y is already open" }
$output disconnect
puts "HOLD CENSUS TEST $::env(OPEN_CELL)/Y taken off [$net getName]"
write_db $::env(OPEN_DB)
