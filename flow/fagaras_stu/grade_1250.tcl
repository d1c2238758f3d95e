# upper grid drawn for the bump map at the floorplan
set upper_grid bumps
