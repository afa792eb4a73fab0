# peq_solver functional mode

source [file join [file dirname [info script]] peq_solver.sdc]

# Functional mode: scan shift off. The flow reads peq_solver.sdc alone, so that shift paths also get hold repair.
set_case_analysis 0 [get_ports scan_en]
