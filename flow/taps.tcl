# ==================================================================
# taps.tcl   Well taps and end caps
# ==================================================================

source flow/setup.tcl
load_stage grid

# Taps every 25 um keep each cell well inside the kit's 30 um reach.
# The 12 um limit keeps the 14.04 um channel rows, which a limit of 14
# would drop.
tapcell -distance 25 -row_min_width 12 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
global_connect

save_stage taps
