# read a saved stage with its timing views
source $::env(FLOW_DIR)/lib/kit.tcl
read_db $::env(OUT)/$::env(FROM).odb
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/lib/read_constraints.tcl
source $::env(FLOW_DIR)/lib/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_dfrbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
