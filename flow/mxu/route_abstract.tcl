source flow/mxu/eco_procs.tcl
source $::env(WORK_HOME)/tile_m5.tcl
report_tile_abstract [ord::get_db_block]
