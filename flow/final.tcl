source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FINAL_SOURCE)

# NET NAMES
# The clock tree stage gave its buffers' output nets the buffers' own names, and a
# Verilog module has one namespace for nets and instances, so those nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed"

# VIEWS FOR SIGN-OFF AND THE GDS STEP
save_stage 6_final
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(RESULTS)/6_final.v
write_sdc $::env(RESULTS)/6_final.sdc
