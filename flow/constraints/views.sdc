# peq_solver functional mode for the hand-off timing views

# write_timing_model adds the clock ports' driving cell to every arc, and the chip's own
# clock driver then counts a second time. The views leave the drivers to the chip.
set ::skip_driving_cell 1
source [file join [file dirname [info script]] func.sdc]

# The model's output tables add the chip's load to the load set here, so the 5 fF of the
# signed-off mode would count twice. The views set none.
set_load 0 [all_outputs]
