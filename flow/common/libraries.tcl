# Liberty of the slow corner and the macros, read by every stage

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
