# ===========================================================================
# steady_rate_milli.tcl  Case: one sample in a hundred lost between refills
# ===========================================================================

dict set figures bench_steady_rate_milli 990
