# Threshold swaps on the routed ECO layout

# Swap thresholds only, within each cell's footprint, and move no cell, so
# that no wire changes and the start layout's cells keep their places.
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint \
    -skip_last_gasp -skip_cell_moves
