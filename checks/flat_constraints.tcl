# The top's constraints of one corner and mode, read as the top's own sign-off reads them
#
# The port budgets count from the register nearest the mean clock arrival of the session that
# reads the constraints. At the top that session holds the top's registers alone, on its
# extracted wires, with the partitions as blocks. A flat session would take the mean over every
# partition register too, so it gets the constraints as written here, with that register named.
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_db $::env(FLAT_DATABASE)
read_spef $::env(FLAT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_CONSTRAINTS)
write_sdc -no_timestamp $::env(FLAT_SDC_OUT)
