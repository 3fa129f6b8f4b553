# B1's top database: A0's routed top read from its DEF against B1's partition abstracts, so that the
# partitions' masters in the database are B1's
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def [file join $::env(RESULTS_DIR) 6_final.def]
write_db [file join $::env(RESULTS_DIR) 6_final.odb]
