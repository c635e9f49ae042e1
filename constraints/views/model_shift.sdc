# write_timing_model adds a port's driving cell to every arc that starts
# there, and the clock port's to all of them, so the mode is read with its
# set_driving_cell skipped and the integrating level times its own drivers
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
# constraint_file comes from flow/checks.tcl and takes the folder that the
# settings name, so a speed grade's model reads the grade's own file
source [constraint_file shift]
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
