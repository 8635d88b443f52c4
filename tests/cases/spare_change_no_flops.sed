# The spare flops of the control islands taken out of the layout netlist.
/^ *SDFHx1_ASAP7_75t_R *spare_c[0-9]*_flop[0-9] /,/;$/d
