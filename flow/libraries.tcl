# LIBERTY
# Both corners' libraries are read whole. The cells link to the slow ones, and each timing scene picks its
# corner's libraries by name.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
