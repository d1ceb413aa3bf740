set database build/flow/3_3_detail_place.odb
source flow/open.tcl

# Both corners are loaded, so repair sees setup at SS and FF with the SDC's derates and uncertainty.
estimate_parasitics -placement

# ELECTRICAL
repair_design

# SETUP
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT)

# LEGALIZE
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
source flow/mirror.tcl
mirror_cells
check_placement -verbose

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area

write_db build/flow/3_4_repair_timing.odb
