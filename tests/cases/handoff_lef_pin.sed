# Widens the first shape of core_clk to the left edge of its layer track.
/PIN core_clk/,/END core_clk/s/RECT  *[0-9.]* /RECT  0.000 /
