source $::env(FLOW_DIR)/setup.tcl
load_stage 7_droute

# FILL
# Fillers of every threshold voltage, since each row piece keeps the implant of its
# neighbours. Fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas
save_stage 7_route
