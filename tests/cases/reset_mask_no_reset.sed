# MASK_ALL without its control reset, so that it starts unknown.
/mask_all *<= 1'b0;/d
