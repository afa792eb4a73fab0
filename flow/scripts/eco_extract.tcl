# Parasitics of the routed database for the ECO, extracted in a session of its own
#
# extract_parasitics rewrites every wire of the database it reads into ordered paths and
# drops the wires' patch rectangles: after it, F2's routed database wrote a DEF of 41 MB
# against 75 MB, with none of its 103,331 RECT patches (trial E4, runs/eco_trials.rst).
# A session that extracts therefore never writes the database. eco.tcl reads this SPEF for
# both corners.

read_db $::env(STAGE_IN)
file mkdir $::env(STAGE_REPORTS)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(STAGE_REPORTS)/before.spef
