# Cell count target bad case

read_db $::env(TARGET_SOURCE)
set block [ord::get_db_block]

# Remove the first macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "Removing [$inst getName]"
    odb::dbInst_destroy $inst
    break
  }
}

write_db $::env(TARGET_BAD)
