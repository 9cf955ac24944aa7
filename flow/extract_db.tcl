# Extraction of a written database, apart from the session that routes it

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(EXTRACT_DB)
source $::env(FLOW_DIR)/extract.tcl
extract_corners $::env(EXTRACT_PREFIX)
