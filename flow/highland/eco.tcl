# Highland timing repair

source flow/highland/boxes.tcl

# Repeat long wires, since a wire into a partition pin or a port meets no slew limit at its far end and repair
# left 290 um of wire on one INVx3
repair_design -max_wire_length $max_wire_length

# Move the buffers that repair put over the partitions into the rows beside them, then legalize
set boxes [free_boxes]
set indexes [lsearch -all $boxes *]
set room [box_room $boxes $repair_fill]
lassign [move_into_boxes [movable_cells] $boxes $indexes room] moved
puts "Placement: $moved repair cells moved off the partitions and macros"

# Search as far as the ECO stage does, since in revision B's shorter columns two cells found no site within the
# legalizer's default 27 um (DPL-0036)
detailed_placement -max_displacement {100 60}
estimate_parasitics -placement

# Repair setup with LVT sizing and buffering first, then SLVT swaps within the limit
repair_timing -setup -setup_margin 0 -max_passes 5 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# Move the new buffers the same way
set room [box_room $boxes $repair_fill]
lassign [move_into_boxes [movable_cells] $boxes $indexes room] moved
puts "Placement: $moved repair cells moved off the partitions and macros"
