# Rows around the macros
# The kit has no tap or end cells. Rows stop 10.5 um from each macro, so the 20 um gaps between lane macros keep no
# stub of rail that the TopMetal1 straps would miss.
cut_rows -halo_width_x 10.5 -halo_width_y 5.0
