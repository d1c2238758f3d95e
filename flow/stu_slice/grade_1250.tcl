# 1.25 GHz: the same floorplan and tree, timed at 800 ps by the grade's constraints
