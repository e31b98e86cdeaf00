# Parasitics of one corner

set tag $::env(VIEWS_CORNER)
set odb_file $::env(VIEWS_ODB)
set out_dir $::env(VIEWS_DIR)

puts "views_spef: $tag, reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  puts "views_spef: $tag, cannot read $odb_file: $message"
  exit 1
}

# Extract with the platform's rules, as the final report does
# ASAP7 has one set of rules, so both corners get the same parasitics.
puts "views_spef: $tag, extracting"
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out_dir/bta_$tag.spef
puts "views_spef: $tag, done"
