# written by flow/sizes.py from the synthesized netlists: 1866 um2 of cells
# a slice and 3470 um2 in the top, for 46.3% and
# 48.0%; rerun it after a new synthesis

set slice_width 80.352
set slice_height 138.24
set band_height 54.768
set column_channel 11.97
set row_channel 10.08
set north_strip 4.02
set top_width 172.674
set top_height 345.348
