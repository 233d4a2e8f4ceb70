# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[strap_options $strap_m7]
add_pdn_stripe -grid core -layer M8 {*}[strap_options $strap_m8]
add_pdn_stripe -grid core -layer M9 {*}[strap_options $strap_m9]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the V6 and V8 spacing rules, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
# The partitions' M6 supply pins meet the M7 straps that run over them.
define_pdn_grid -macro -name partitions -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# TABLE GRIDS
define_pdn_grid -macro -name tables -cells $table_master -voltage_domains CORE
add_pdn_stripe -grid tables -layer M5 {*}[strap_options $strap_bank]
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
