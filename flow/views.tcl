# HAND-OFF VIEWS
# One corner a session: with several corners loaded, the fast view took the slow
# clock-to-output and hid hold misses at the top.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS)
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                  OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(BUILD)/6_final.odb

# PARASITICS
# OpenRCX with the platform's rules, which hold one set of values for every corner;
# the corners differ in their cell libraries.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/pcie_rxtl_$corner.spef
read_spef $views/pcie_rxtl_$corner.spef

# TIMING MODEL
# The SDC here has no driving cell on the ports, since the model would count it
# into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name pcie_rxtl_$corner $views/pcie_rxtl_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pcie_rxtl.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/pcie_rxtl.v
}
