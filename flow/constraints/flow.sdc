# peq_solver constraints for the flow's stages from the clock tree on, scan_en free

source [file join [file dirname [info script]] peq_solver.sdc]

# scan_en changes only while the test clocks run at 10 ns (shift mode, timed in its own
# SDC), and its tree to some 7,000 scan flops and clock gates takes over 1 ns. Its setup at
# the functional clocks is no requirement, so the repairs leave it alone. Its hold stays.
set_false_path -setup -from [get_ports scan_en]
