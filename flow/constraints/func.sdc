# peq_solver functional mode

source [file join [file dirname [info script]] peq_solver.sdc]

# Scan shift is held off. The flow's stages from scan stitching on read peq_solver.sdc
# alone, so that shift paths also get hold repair.
set_case_analysis 0 [get_ports scan_en]
