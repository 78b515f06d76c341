read_db $::env(PK_DB)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PK_RULES)

set nodes 0
set resistors 0
foreach net [$block getNets] {
    incr nodes [$net getCapNodeCount]
    incr resistors [$net getRSegCount]
}
puts "PK parasitics $nodes $resistors [$block getCornerCount]"
write_spef $::env(PK_SPEF)
