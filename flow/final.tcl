source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FINAL_SOURCE)

# VIEWS FOR SIGN-OFF AND THE GDS STEP
save_stage 6_final
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(RESULTS)/6_final.v
write_sdc $::env(RESULTS)/6_final.sdc
