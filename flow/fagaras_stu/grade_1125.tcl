# 1.125 GHz: the floorplan, grid and tree of the top as they stand, timed at 888.9 ps
