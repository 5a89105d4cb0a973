# =============================================================================
# rows.tcl    Placement rows cut around the macros
# =============================================================================

# The kit needs no tap cells. Rows stop 5 um short of each macro, which is the
# macros' clear ring, and pieces under 20 um are dropped.
cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 20
