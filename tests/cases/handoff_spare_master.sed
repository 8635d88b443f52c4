# The first spare flop of the list on a larger drive.
0,/,SDFHx1_ASAP7_75t_R,/s//,SDFHx2_ASAP7_75t_R,/
