export DESIGN_NAME = pcie_rxtl
export DESIGN_NICKNAME = pcie_rxtl
export PLATFORM = asap7

# SOURCES
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  rxtl_pkg.sv rxtl_clock_gate.sv rxtl_clock_mux.sv rxtl_sync.sv rxtl_reset_sync.sv \
  rxtl_ram_256x128.sv rxtl_rf_128x64.sv rxtl_rf_64x64.sv \
  rxtl_ingress.sv rxtl_tag_table.sv rxtl_cpl_buffer.sv rxtl_posted_buffer.sv \
  rxtl_header_queue.sv rxtl_order_engine.sv rxtl_egress_fifo.sv rxtl_apb_regs.sv pcie_rxtl.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# MACROS
export ADDITIONAL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/, fakeram_256x128.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)
export ADDITIONAL_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/, fakeram_256x128.lib fakeregfile_128x64.lib fakeregfile_64x64.lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Mapped at the slow corner; LVT first, so flip-flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
