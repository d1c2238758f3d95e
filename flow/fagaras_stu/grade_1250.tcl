# 1.25 GHz: the floorplan, grid and tree of the top as they stand, timed at 800 ps
