# fillers before detailed routing
# the decap cells carry M1 obstructions, so the router must see them, and every row is
# filled for the tap and well rules.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
