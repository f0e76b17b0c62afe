source [file dirname [info script]]/views_open.tcl

# NETLISTS
# Fill cells and bond pads stay out, as in the finishing stage's netlist. The
# second copy adds the supply pins of every cell.
set physical {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 bondpad_70x70}
write_verilog -remove_cells $physical $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/${design}_supplies.v
