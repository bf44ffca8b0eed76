# CLOCK GATE PADDING
# Each clock gate keeps two sites clear on each side, to thin out the payload's gates
# west of the FIFO: there 65 gates stood in one 20 um bin at 65% of its area, and most
# of detailed routing's last M2 spacing markers lay among them, many on the test_mode
# nets into the gates. Padding every cell instead overflowed the south strip at
# global route.
set_placement_padding -masters [get_lib_cells ICGx1_ASAP7_75t_L] -left 2 -right 2
