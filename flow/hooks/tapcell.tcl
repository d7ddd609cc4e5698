# ==============================================================================
# tapcell.tcl : rows cut around the macros with a one-row halo
# ==============================================================================

# The kit needs no taps, so this only cuts the rows. With the rows cut at the
# macro edges, a row whose n-well faces an SRAM's edge across the 2.18 um
# gap left 1.57 um of p-well between the two wells, below the deck's 1.8 um
# (NW.b1, run 13, under row D). One row height of halo removes that row.
cut_rows -halo_width_y 3.78
