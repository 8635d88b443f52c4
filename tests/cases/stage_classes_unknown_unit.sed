# The worst endpoint of the routed release 1.2 layout, timed at 900 MHz,
# moved into a unit that the design does not have.
2s/^g_row\[[0-9]\]\.g_column\[[0-9]\]\.u_element\./u_unknown_unit./
