# Deliberate test fault: a constraint on a pin that does not exist
source constraints/mxu_func.sdc
set_false_path -hold -to [get_pins u_no_such_unit/no_such_flop/D]
