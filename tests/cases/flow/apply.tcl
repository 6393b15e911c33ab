read_db $::env(MXU_CASE_IN)
source $::env(MXU_CASE)
write_db $::env(MXU_CASE_OUT)
