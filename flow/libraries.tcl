# LIBERTY
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
