# Deliberate test bug: unplaced BUFx24 cells that add three points of core area are created in a copy of the
# final database, so the utilization check must fail on the floorplan's bound.
read_db $::env(FAULT_INPUT_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set wanted [expr {0.03 * double([$core dx]) * [$core dy]}]
set each [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil($wanted / $each))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master "utilization_fault_$index"
}
puts "added $count cells of [$master getName]"
write_db $::env(FAULT_OUTPUT_DB)
