# DETAILED ROUTING THREADS
# A level may route with more threads than its other stages use
# (MXU_DRT_THREADS). The router repeats its result at a fixed count, so the
# count belongs to the level's settings.
if {[info exists ::env(MXU_DRT_THREADS)] && $::env(MXU_DRT_THREADS) ne ""} {
  set_thread_count $::env(MXU_DRT_THREADS)
  puts "mxu: detailed routing with $::env(MXU_DRT_THREADS) threads"
}
