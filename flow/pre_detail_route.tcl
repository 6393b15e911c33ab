# DETAILED ROUTING THREADS
# A level may route with more threads than its other stages use
# (MXU_DRT_THREADS). The router's result does not depend on the count: the
# lane's route at 7 threads wrote the same database, byte for byte, as at 8
# (run drt-threads-1).
if {[info exists ::env(MXU_DRT_THREADS)] && $::env(MXU_DRT_THREADS) ne ""} {
  set_thread_count $::env(MXU_DRT_THREADS)
  puts "mxu: detailed routing with $::env(MXU_DRT_THREADS) threads"
}
