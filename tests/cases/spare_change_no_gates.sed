# The spare gates of every island taken out of the layout netlist.
/^ *[A-Za-z0-9]*_ASAP7_75t_[RL] *spare_[a-z]*[0-9]*_\(and\|aoi\|buf\|inv\|nand\|nor\|oai\|or\|xor\)[0-9] /,/;$/d
