source $::env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps that also pass over the SRAMs, and the
# M8/M9 mesh whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M6 pairs are centred 2.7 um from the north and south core edges, so the
# macros on both edges have M6 within half a pitch of their outer supply bars
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.364
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Wider cut pitches keep the V6 and V8 arrays at legal spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# REGISTER FILES
# Three M5 pairs per register file, the middle one on the macro's centre line, each
# with an M7 pair right above it, so the current of every M6 crossing goes straight
# up to M8 instead of along M6
# The grid has no halo above and below the register files, since they stand stacked
# (the header queue's pairs abut, the egress column stands 32 nm apart). With 0.5 um
# there, each macro's grid kept its straps clear of its neighbour's halo, so the straps
# of both stopped short of the seam: the two M4 bars of each macro next to a seam (14
# bars in all) had no via to M5, pdngen reported the 4 nm overlaps it could not use
# (PDN-0110), and it removed seven M2 to M5 and M5 to M6 via stacks whose enclosures
# reached into a halo (PDN-0195; runs P13 to P17). Grids of their own for the stacked
# macros, with the halo only on the outer edges, left the bottom bar of each upper
# macro without via again, since its vias stood in the lower macro's grid. Without the
# halo, the core's M5 straps above the header queue end 36 nm inside an M6 strap, too
# little for a via (seven PDN-0110 notices at y 69.43 um); they had no via there with
# the halo either.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo {0.5 0 0.5 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.312 -spacing 0.072 -pitch 2.8 -offset 1.032
add_pdn_stripe -grid register_files -layer M7 -width 0.288 -spacing 0.096 -pitch 2.8 -offset 1.044
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}

# SRAM PINS
# The SRAMs' supply pins are M4 bars, reached from the core's M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin must reach the grid; check_power_grid stops the stage otherwise
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(BUILD)/reports/grid_$net.rpt
}
save_stage 3_pdn
