# FLOORPLAN
set die_size {82.08 181.44}            ;# fixed at RTL freeze
set core_utilization 0.62               ;# band of the cells' share of the core at the start of placement
set utilization_tolerance 0.03
set core_margin 1.08
set die_step_x 0.432                    ;# sites (0.054) and M5 tracks (0.048)
set die_step_y 2.16                     ;# rows (0.27) and M4 tracks (0.048)
set site asap7sc7p5t

# MACROS
set macro_masters {fakeram7_128x64}
set bank_master fakeram7_128x64
set bank_columns {west MY east R0}      ;# pins on the master's west edge, so the west column is mirrored
set bank_gap 2.16
set macro_halo 1.08
set hold_band 4.32                      ;# about 5 buffers on each of 73 inputs
set hold_band_density 50

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
    south {clk rst_n seed_valid seed_lane* seed_half seed_data* psum_valid psum_lane* psum_clamp psum_data* test_mode scan_en}
    north {smp_valid smp_data*}
    west {scan_in*}
    east {scan_out*}
}
set pin_corner_keepout 2.16

# POWER GRID
set supply_pin_layer M6
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_bank {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}   ;# clear of the bank edges

# ROUTING
set min_routing_layer M2
set top_routing_layer M6
set min_clock_layer M4
set routing_adjustment 0.25

# PLACEMENT
set place_density 0.70
set scan_flops {DFFHQNx SDFHx DFFLQNx SDFLx}

# SPARE CELLS
set spare_pitch 12.96                   ;# 48 rows, 240 sites
set spare_bin_cells 40                  ;# a bin with fewer cells gets no cluster
set spare_reach 20.0                    ;# um, Manhattan, register to nearest cluster centre
set spare_tie TIELOx1_ASAP7_75t_L
set spare_mix {
    INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1
}
set revision_bit_count 0

# SCAN CHAINS
set scan_chain_clocks {clk clk clk clk clk clk clk clk}
set scan_chain_blocks {}
set block_chain_count 0
set synchroniser_inputs {}
set scan_column_width 2.0

# CLOCK TREE AND REPAIR
set repair_corners {SS FF}
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set clock_memories {fakeram7_128x64}
set clock_memory_pin clk
set memory_leaf_sinks_max 0              ;# every memory gets a leaf buffer of its own
set setup_margin 6                   ;# flat timing read setup 5.4 ps below the partition alone (runs so14, f6)
set placed_hold_margin -3            ;# placement and global-route estimates read hold up to 3.4 ps off extraction
set hold_margin 3                    ;# sign-off 0.7 ps and flat timing up to 2.3 ps below this level on extracted wires
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set small_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_* BUFx4f_ASAP7_75t_*}

# ECO ON THE ROUTED LAYOUT
# Sign-off read this level's hold 0.7 ps below the flow (l8 against so5), and flat timing can read hold
# inside a block a few ps below the block alone, as its clock meets the top's tree.
set eco_setup_margin 8
set eco_hold_margin 3

# FILL
set fill_cells {FILLER*_ASAP7_75t_*}   ;# every flavour; no decap, which after routing can break spacing to wires
