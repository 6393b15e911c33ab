read_db $::env(RESULTS_DIR)/$::env(MXU_REPORT_SOURCE).odb
write_def $::env(RESULTS_DIR)/$::env(MXU_REPORT_SOURCE).def
