# written by flow/sizes.py from the synthesized netlists: 2239 um2 of cells
# a slice and 3488 um2 in the top, for 48.7% and
# 47.8%; rerun it after a new synthesis

set slice_width 80.784
set slice_height 138.24
set band_height 56.496
set column_channel 11.97
set row_channel 10.08
set north_strip 4.02
set top_width 173.538
set top_height 347.076
