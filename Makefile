FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := $(CURDIR)/build/pcie_rxtl

export FLOW_HOME THREADS BUILD
export FLOW_DIR := $(CURDIR)/flow
export FLOW_SDC := $(CURDIR)/constraints/flow.sdc
export NETLIST := $(BUILD)/orfs/results/asap7/pcie_rxtl/base/1_2_yosys.v
export PYTHON_EXE ?= /opt/eda/bin/python

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
STAGE := scripts/stage.sh
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# The platform's DONT_USE_CELLS is set on the command line, because the platform overwrites it.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

.PHONY: all test ci synth floorplan pdn place cts route final signoff model lint clean

all: final

# FLOW STAGES
synth:
	$(STAGE) synth "$(RTL) flow/config.mk constraints/flow.sdc" "" $(ORFS) synth

floorplan: synth
	$(STAGE) 2_floorplan "flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl constraints/flow.sdc" "synth" \
	  $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) 3_pdn "flow/setup.tcl flow/pdn.tcl" "2_floorplan" $(OPENROAD) flow/pdn.tcl

place: pdn
	$(STAGE) 4_place "flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl" "3_pdn" $(OPENROAD) flow/place.tcl

# CHECKS
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module pcie_rxtl $(RTL) models/*.v

ci:
	bash .ci/run

test: ci

-include model/model.mk

clean:
	rm -rf $(BUILD)
