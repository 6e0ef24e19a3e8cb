# ===========================================================================
# failing_paths.tcl  Failing paths by register, from laypnr
# ===========================================================================

puts "== failing paths by register"
report_failing_paths -format tsv -max_count 40
