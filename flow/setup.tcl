set_thread_count $::env(THREADS)
set build $::env(BUILD)
set platform $::env(PLATFORM)
source flow/$::env(LEVEL)/settings.tcl

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
