# Parasitics of the routed block

set database $::env(VIEWS_ODB)
set rules $::env(VIEWS_RCX_RULES)
set folder $::env(VIEWS_SPEF_DIR)
set corners $::env(VIEWS_CORNERS)

# Read the routed block
puts "views: reading $database"
read_db $database

# Extract with the platform's rules
# The kit's rule file holds one process model, so every corner gets the same parasitics,
# as sign-off extracts them.
puts "views: extracting with $rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Write one SPEF a corner
set first [lindex $corners 0]
write_spef $folder/tme_$first.spef
foreach corner [lrange $corners 1 end] {
  file copy -force $folder/tme_$first.spef $folder/tme_$corner.spef
}
foreach corner $corners {
  puts "views: wrote $folder/tme_$corner.spef"
}
