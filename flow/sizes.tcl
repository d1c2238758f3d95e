# written by flow/sizes.py from the synthesized netlists; rerun it after a new synthesis
# 2239 um2 of cells a slice and 3471 um2 in the top give 53.0% and 48.0%

set slice_width 77.868
set slice_height 131.49
set column_base 2.16
set band_height 58.368
set column_channel 11.97
set row_channel 10.062
set north_strip 4.002
set top_width 167.706
set top_height 335.412
