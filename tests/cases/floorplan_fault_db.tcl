# Deliberate test bug: the floorplan damage of tests/cases/floorplan_fault.tcl (a macro turned, a fetch input
# pin on the north edge, a cell against a macro) written into a copy of the placed database, so the floorplan
# check must fail on it.
read_db $::env(FAULT_INPUT_DB)
source tests/cases/floorplan_fault.tcl
write_db $::env(FAULT_OUTPUT_DB)
