read_db $::env(RESULTS_DIR)/$::env(MXU_REPORT_SOURCE).odb
# Written beside the results, not among them: a stage output such as
# 6_final.def would restart the GDS merge.
write_def $::env(OBJECTS_DIR)/picture_$::env(MXU_REPORT_SOURCE).def
