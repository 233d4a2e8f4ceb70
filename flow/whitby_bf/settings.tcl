# FLOORPLAN
set core_margin 1.08
set die_step_x 0.432                    ;# sites (0.054) and M5 tracks (0.048)
set die_step_y 2.16                     ;# rows (0.27) and M4 tracks (0.048)
set site asap7sc7p5t
set south_strip 25.0
set north_strip 5.0
set channel_max 12.0

# MACROS
set macro_masters {fakeram_256x128}
set partition_master bf_partition
set partition_instances {u_part0 u_part1 u_part2 u_part3}
set table_master fakeram_256x128
set table_logic 15.12                   ;# rows east of each table column; pieces of 14.1 um were still dropped
set macro_halo 1.08
set hold_band 4.32                      ;# about 5 buffers on each of 138 inputs
set hold_band_density 50
set pin_band 6.48                       ;# below the partitions' pin edge, where global route overflowed (run l11)
set pin_band_density 50
set table_channel_density 45           ;# between the table columns, where global route overflowed at 666.667 ps (55% left two edges over in run int2)

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
    north {smp_valid smp_data*}
    south {clk beam_valid beam_data*}
    west {s_axi_* axi_aclk rst_n axi_aresetn test_mode scan_en scan_in* scan_out*}
}
set pin_corner_keepout 2.16
set sample_element_bits 16
set sample_elements_per_partition 8

# POWER GRID
set supply_pin_layer M9
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 1.0}
set strap_m8 {width 0.8 spacing 0.5 pitch 2.7}                  ;# offset from the partitions' pin rows
set strap_m9 {width 1.6 spacing 1.1 pitch 5.4 offset 2.0}
set strap_partition_m7 {width 0.544 spacing 0.096 pitch 5.4}     ;# offset from the partitions' pin middle
set strap_bank {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}   ;# clear of the table edges

# ROUTING
set min_routing_layer M2
set top_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25
# The focus tables block M1 to M4, so over them M6 is the only horizontal layer, and no pin of the
# top lies on it. At the common share the crossings over the tables ran out of M6 tracks. The wires that
# go round a table's foot instead run on M2 to M4, where single edges beside the tables' halos stayed
# one track over capacity at 666.667 ps, so those layers hold back 20% at global route. M5 is the lower
# vertical layer over the tables and beside their pin edges, and holds back 15%.
set layer_adjustments {M2 0.20 M3 0.20 M4 0.20 M5 0.15 M6 0.10}

# PLACEMENT
set place_density 0.65
set scan_flops {DFFHQNx SDFHx DFFLQNx SDFLx}

# SPARE CELLS
set spare_pitch 25.92                   ;# 96 rows, 480 sites
set spare_bin_cells 40                  ;# a bin with fewer cells gets no cluster
set spare_reach 35.0                    ;# um, Manhattan, register to nearest cluster centre
set spare_tie TIELOx1_ASAP7_75t_L
set spare_mix {
    INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1
}
set revision_bit_count 8

# SCAN CHAINS
set scan_chain_clocks {clk clk clk clk clk clk clk clk axi_aclk}
set scan_chain_blocks {u_part0 u_part1 u_part2 u_part3}
set block_chain_count 8
set synchroniser_inputs {rst_n axi_aresetn}
set synchroniser_bypass_pins {u_core_reset.u_bypass/Y u_axi_reset.u_bypass/Y}
set scan_column_width 4.0

# CLOCK TREE AND REPAIR
set repair_corners {SS FF}
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set clock_memories {fakeram_256x128}
set clock_memory_pin clk
set memory_leaf_sinks_max 0              ;# every memory gets a leaf buffer of its own
set setup_margin 12                  ;# flat timing across both levels read 11 ps worse than this level alone (run f3)
# Of the hold cells that the clock stage put in at -3 ps, half had 3 ps or more of slack without them on
# extracted wires and a tenth 18 ps (run int4), so before routing only ends beyond -10 ps are padded.
set placed_hold_margin -10
set hold_margin 3                    ;# sign-off 0.7 ps and flat timing up to 2.3 ps below this level on extracted wires
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set small_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_* BUFx4f_ASAP7_75t_*}

# ECO ON THE ROUTED LAYOUT
# Sign-off read this level's setup 2.8 ps and hold 0.5 ps below the flow (l11 against so7). Flat timing
# of both levels is read before the stage, and its own margins cover the difference between its
# extraction of the partitions and sign-off's.
set eco_setup_margin 5
set eco_hold_margin 3
set flat_setup_margin 3
set flat_hold_margin 3

# FILL
set fill_cells {FILLER*_ASAP7_75t_*}   ;# every flavour; no decap, which after routing can break spacing to wires
set balanced_clocks {clk axi_aclk}
set balance_tolerance 10
set balance_buffers_max 40
set repair_effort high                  ;# the combiner's adders miss by up to 80 ps at normal effort
