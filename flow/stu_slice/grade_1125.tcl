# 1.125 GHz: the floorplan and tree of the slice as they stand, timed at 888.9 ps
