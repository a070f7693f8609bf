# SUPPLY PINS OF NEW CELLS
# Buffers from placement repair join the grid here, so the placed database is
# complete for the supply check.
global_connect
