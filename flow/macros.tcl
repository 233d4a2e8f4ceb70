source $::env(FLOW_DIR)/common.tcl
open_stage SS

source $::env(FLOW_DIR)/$level/macros.tcl

# TAPS
# Row pieces narrower than row_min_width beside a macro would get no tap, so they are removed.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

save_stage macros
