FLOW_HOME ?= /opt/orfs/flow
# Placement and repair repeat exactly only at a fixed thread count
THREADS := 8
ROUTE_THREADS := 12
BUILD := $(CURDIR)/build/pcie_rxtl

export FLOW_HOME THREADS BUILD
export NUM_CORES := $(THREADS)
export FLOW_DIR := $(CURDIR)/flow
export FLOW_SDC := $(CURDIR)/constraints/flow.sdc
RESULTS := $(BUILD)/orfs/results/asap7/pcie_rxtl/base
export RESULTS
export NETLIST := $(RESULTS)/1_2_yosys.v
export PYTHON_EXE ?= /opt/eda/bin/python

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
STAGE := scripts/stage.sh
OPENROAD := openroad -no_init -exit

# The platform's DONT_USE_CELLS is set on the command line, because the platform overwrites it.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

.PHONY: all test ci synth floorplan pdn place repair cts grt route timing eco trim cap clock final signoff model lint clean check-floorplan own-checks views \
  view-physical check-views check-views-broken check-cell-shares-broken \
  port-margins port-margins-broken check-cut-spacing-broken

all: final

# FLOW STAGES
# ABC runs in a folder of its own, since a shared temporary folder made it fail here
synth:
	mkdir -p $(BUILD)/tmp
	TMPDIR=$(BUILD)/tmp $(STAGE) synth "$(RTL) flow/config.mk constraints/flow.sdc" "" $(ORFS) synth

floorplan: synth
	$(STAGE) 2_floorplan "flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl constraints/flow.sdc" "synth" \
	  $(OPENROAD) flow/floorplan.tcl

# The supply grid's cuts on V4 to V9 are measured against the kit's spacing over the whole
# die (scripts/check_cut_spacing.py); the stage after it fails if any is too close
pdn: floorplan
	$(STAGE) 3_pdn "flow/setup.tcl flow/pdn.tcl" "2_floorplan" $(OPENROAD) flow/pdn.tcl
	$(STAGE) 3_pdn_cuts "scripts/write_cuts.tcl scripts/check_cut_spacing.py" "3_pdn" \
	  env CHECK_DB=build/pcie_rxtl/3_pdn.odb CUTS_OUT=build/pcie_rxtl/3_pdn_cuts.txt $(OPENROAD) scripts/write_cuts.tcl
	python3 scripts/check_cut_spacing.py --cuts $(BUILD)/3_pdn_cuts.txt | tee $(BUILD)/logs/3_pdn_cut_spacing.log
	grep -q '^check_cut_spacing: PASS' $(BUILD)/logs/3_pdn_cut_spacing.log

place: pdn
	$(STAGE) 4_place "flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl" "3_pdn" $(OPENROAD) flow/place.tcl

repair: place
	$(STAGE) 4_repair "flow/setup.tcl flow/repair.tcl" "4_place" $(OPENROAD) flow/repair.tcl

cts: repair
	$(STAGE) 5_cts "flow/setup.tcl flow/cts.tcl flow/channels.tcl" "4_repair" $(OPENROAD) flow/cts.tcl

grt: cts
	$(STAGE) 6_grt "flow/setup.tcl flow/global_route.tcl" "5_cts" $(OPENROAD) flow/global_route.tcl

# The router's result does not depend on its thread count, so it gets more threads
route: grt
	ROUTE_THREADS=$(ROUTE_THREADS) $(STAGE) 7_droute "flow/setup.tcl flow/detail_route.tcl" "6_grt" \
	  $(OPENROAD) flow/detail_route.tcl
	$(STAGE) 7_route "flow/setup.tcl flow/fill.tcl" "7_droute" $(OPENROAD) flow/fill.tcl

# Each routed stage is extracted in a session of its own, whose report gives its timing
timing: route
	EXTRACT_STAGE=7_route $(STAGE) 7_route_rc "flow/setup.tcl flow/extract.tcl" "7_route" $(OPENROAD) flow/extract.tcl

# Timing ECO on the routed database: extracted parasitics, repair of slew, setup and hold
# on them, and a new detailed route, in full (every signal net again from its global
# route) or of only the nets whose pins changed, as ECO_ROUTE_1 to ECO_ROUTE_3 below set
# each round, each attempt in an OpenROAD session of its own. It is
# meant for the last few violations, once the route is close to timing. The final stage takes its database;
# make final FINAL_SOURCE=7_route takes the route's instead.
# Later rounds repair again on the previous round's own extraction, which is the first
# time the nets that it made are timed with wires, and route only the nets whose pins they
# change: the second (7_eco2) as the first, the third (7_eco3) by sizing alone
# (ECO_SIZE_ONLY=1 in flow/eco.tcl), whose every change is timed on extracted wires.
# ECO_ROUNDS=1 or 2 stops earlier.
ECO_ROUNDS := 3
# Each round's route mode (flow/eco.tcl), part of its repair stage's command line. Run P26's
# first round (3,426 nets changed) stopped six times on pins without access point in its
# incremental route, about 13 minutes an attempt; the first round routes in full.
ECO_ROUTE_1 := full
ECO_ROUTE_2 := incremental
ECO_ROUTE_3 := incremental
# Nets that lose their wires in the third round before its route (ECO_FREE_NETS in
# flow/eco.tcl, names as in the netlist, each escape doubled since the list is read as a
# Tcl list), for a route that cannot clear a violation around the untouched wires. On run
# P27 the third round's incremental route left one M3 spacing violation under the
# completion bank 2 low macro in each of its three rounds of violation repair: net9458,
# whose guide runs in the global route cell row astride the macro's lower edge, took a
# via on the last M2 track under the macro, 13 nm from its M3 obstruction, since the
# row's other M2 tracks there held fixed wires. The 22 other nets with M2 wires in that
# row between x = 154.5 and 161.0 um (runs/p27_eco3.rst) are routed again with it. The
# names belong to that layout; clear the list for another.
ECO_FREE_NETS_3 := _001015_ _001017_ _001024_ _001452_ _019584_ _043747_ _044791_ \
  _045440_ _045913_ _045942_ _089291_ _090012_ net1873 net2090 net8560 net9458 net9729 \
  net9730 net9875 u_cpl_buffer.macro_write_data\\[646\\] u_cpl_buffer.macro_write_data\\[649\\] \
  u_cpl_buffer.macro_write_data\\[654\\] u_cpl_buffer.u_bank3_lo.read_data\\[56\\]
ECO_RESULT := $(if $(filter 1,$(ECO_ROUNDS)),7_eco,7_eco$(ECO_ROUNDS))
export ECO_RESULT
# eco_round SOURCE NAME ENVIRONMENT ROUTE_MODE
# ENVIRONMENT stands in the repair stage's command line, so that it is part of its stamp
define eco_round
	ECO_SOURCE=$(1) ECO_NAME=$(2) ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(STAGE) $(2)_repair "flow/setup.tcl flow/eco.tcl" "$(1)_rc" env ECO_ROUTE=$(4) $(3) $(OPENROAD) flow/eco.tcl
	ECO_NAME=$(2) ROUTE_THREADS=$(ROUTE_THREADS) $(STAGE) $(2) \
	  "flow/setup.tcl flow/eco_route.tcl scripts/eco_route.sh" "$(2)_repair" scripts/eco_route.sh
	EXTRACT_STAGE=$(2) $(STAGE) $(2)_rc "flow/setup.tcl flow/extract.tcl" "$(2)" $(OPENROAD) flow/extract.tcl
endef
eco: timing
	ROUTE_THREADS=$(ROUTE_THREADS) $(STAGE) 7_eco_repair "flow/setup.tcl flow/eco.tcl" "7_route_rc" \
	  env ECO_ROUTE=$(ECO_ROUTE_1) $(OPENROAD) flow/eco.tcl
	ROUTE_THREADS=$(ROUTE_THREADS) $(STAGE) 7_eco "flow/setup.tcl flow/eco_route.tcl scripts/eco_route.sh" "7_eco_repair" \
	  scripts/eco_route.sh
	EXTRACT_STAGE=7_eco $(STAGE) 7_eco_rc "flow/setup.tcl flow/extract.tcl" "7_eco" $(OPENROAD) flow/extract.tcl
ifneq ($(filter 2 3,$(ECO_ROUNDS)),)
	$(call eco_round,7_eco,7_eco2,,$(ECO_ROUTE_2))
endif
ifeq ($(ECO_ROUNDS),3)
	$(call eco_round,7_eco2,7_eco3,ECO_SIZE_ONLY=1 'ECO_FREE_NETS=$(ECO_FREE_NETS_3)',$(ECO_ROUTE_3))
endif

# Trim ECO on the timing ECO's database: setup and slew misses on that database's own
# extracted wires, mended only by swapping cells for their twins of another threshold
# voltage, which keeps every wire as routed
trim: eco
	$(STAGE) 7_trim_swaps "flow/setup.tcl flow/eco_trim.tcl" "$(ECO_RESULT)_rc" $(OPENROAD) flow/eco_trim.tcl
	$(STAGE) 7_trim "flow/setup.tcl flow/eco_trim_apply.tcl" "7_trim_swaps" $(OPENROAD) flow/eco_trim_apply.tcl
	EXTRACT_STAGE=7_trim $(STAGE) 7_trim_rc "flow/setup.tcl flow/extract.tcl" "7_trim" $(OPENROAD) flow/extract.tcl

# Capacitance ECO on the trim ECO's database: a buffer beside each driver that
# CAP_DRIVERS lists (pins that sign-off reads over their capacitance limit where the
# flow's extraction reads them under, whose drivers have no larger size), routed
# incrementally and extracted. A list names instances of one netlist, so it is written
# from a sign-off run of that layout, and the final stage takes the ECO only when
# FINAL_SOURCE=7_cap. The list of run P23 is runs/p23_cap_drivers.txt.
CAP_DRIVERS := flow/eco_cap_drivers.txt
cap: trim
	ECO_SOURCE=7_trim ECO_NAME=7_cap ECO_DRIVER_LIST=$(CAP_DRIVERS) ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(STAGE) 7_cap_repair "flow/setup.tcl flow/eco.tcl $(CAP_DRIVERS)" "7_trim_rc" $(OPENROAD) flow/eco.tcl
	ECO_NAME=7_cap ROUTE_THREADS=$(ROUTE_THREADS) $(STAGE) 7_cap \
	  "flow/setup.tcl flow/eco_route.tcl scripts/eco_route.sh" "7_cap_repair" scripts/eco_route.sh
	EXTRACT_STAGE=7_cap $(STAGE) 7_cap_rc "flow/setup.tcl flow/extract.tcl" "7_cap" $(OPENROAD) flow/extract.tcl

# Clock ECO on the capacitance ECO's database: a branch buffer of the clock trees whose
# latest register arrives more than CLOCK_ECO_MARGIN ps after its domain's median, on that
# database's own extraction, is moved one level up its tree (flow/eco_clock.tcl); the
# nets that this changes are routed incrementally and the result extracted.
CLOCK_ECO_MARGIN := 30
clock: cap
	ECO_SOURCE=7_cap ECO_NAME=7_clk $(STAGE) 7_clk_repair "flow/setup.tcl flow/eco_clock.tcl constraints/func.sdc" "7_cap_rc" \
	  env CLOCK_ECO_MARGIN=$(CLOCK_ECO_MARGIN) $(OPENROAD) flow/eco_clock.tcl
	ECO_NAME=7_clk ROUTE_THREADS=$(ROUTE_THREADS) $(STAGE) 7_clk \
	  "flow/setup.tcl flow/eco_route.tcl scripts/eco_route.sh" "7_clk_repair" scripts/eco_route.sh
	EXTRACT_STAGE=7_clk $(STAGE) 7_clk_rc "flow/setup.tcl flow/extract.tcl" "7_clk" $(OPENROAD) flow/extract.tcl
	$(call eco_round,7_clk,7_clk2,ECO_SIZE_ONLY=1,incremental)

# The final database, its DEF and netlist go where the flow's GDS step reads them: the
# clock ECO's; FINAL_SOURCE=7_cap takes the capacitance ECO's (run P27, release 1.2),
# whose list was written from the trim ECO's own extraction (which equalled sign-off's on
# run P26); with an empty list, take 7_trim.
FINAL_SOURCE := 7_clk2
export FINAL_SOURCE

final: $(if $(filter 7_clk 7_clk2,$(FINAL_SOURCE)),clock,$(if $(filter 7_cap,$(FINAL_SOURCE)),cap,$(if $(filter 7_trim,$(FINAL_SOURCE)),trim,$(if $(filter 7_eco 7_eco2 7_eco3,$(FINAL_SOURCE)),eco,route))))
	$(STAGE) 6_final "flow/setup.tcl flow/final.tcl" "$(FINAL_SOURCE)" $(OPENROAD) flow/final.tcl
	$(STAGE) gds "" "6_final" $(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $(BUILD)/6_final.gds

# PICTURES
# A stage's database is written as DEF and drawn by KLayout
image-%:
	IMAGE_DB=$(BUILD)/$*.odb IMAGE_DEF=$(BUILD)/$*.def openroad -no_init -exit scripts/write_def.tcl > $(BUILD)/logs/image_$*.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$*.def $(BUILD)/$*.png

# CHECKS
check-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py $(BUILD)/4_place.odb

CELL_MODELS := $(addprefix -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# Warnings inside the kit's cell models are not ours; any other fails
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module pcie_rxtl \
	  $(RTL) models/*.v $(CELL_MODELS) 2>&1 | grep -E '^%' | grep -v '/stdcell/' | grep -v 'Exiting due to' > $(BUILD)/lint.txt || true
	@cat $(BUILD)/lint.txt
	@test ! -s $(BUILD)/lint.txt

# HAND-OFF VIEWS
# Written from the final database into build/pcie_rxtl/views: GDS with fill, netlist, SPEF
# for SS, TT and FF, the SDC of both modes, the abstract LEF and a Liberty model per corner.
# The LEF and the Liberty models are also committed in views/, where this target is their
# generator, and sign-off's rebuilt check compares them with the ones built here. Each
# session is a stage of its own whose command names relative paths, so that its stamp
# holds in any checkout, and the sessions after the first can run side by side (make -j).
VIEWS := build/pcie_rxtl/views
VIEW_SESSION := env VIEWS=$(VIEWS) FINAL_ODB=build/pcie_rxtl/6_final.odb

# The platform's extraction rules hold one set of values, so the three corners share one SPEF
views: view-model-SS view-model-TT view-model-FF view-sdc-func view-sdc-shift
	cp $(VIEWS)/pcie_rxtl_SS.spef $(VIEWS)/pcie_rxtl_TT.spef
	cp $(VIEWS)/pcie_rxtl_SS.spef $(VIEWS)/pcie_rxtl_FF.spef
	cp $(BUILD)/6_final.gds $(VIEWS)/pcie_rxtl.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/pcie_rxtl.v
	ls -l $(VIEWS)

view-physical: final
	mkdir -p $(VIEWS)
	$(STAGE) views_physical "flow/views.tcl" "6_final" $(VIEW_SESSION) VIEW_STEP=physical $(OPENROAD) flow/views.tcl

# One session a corner, each with the functional SDC less its driving cells and loads
view-model-%: view-physical
	grep -v -e '^set_driving_cell' -e '^set_load' constraints/func.sdc > build/pcie_rxtl/model_$*.sdc
	$(STAGE) views_$* "flow/views.tcl build/pcie_rxtl/model_$*.sdc" "views_physical" $(VIEW_SESSION) \
	  VIEW_STEP=model VIEW_CORNER=$* VIEW_SDC=build/pcie_rxtl/model_$*.sdc $(OPENROAD) flow/views.tcl

view-sdc-%: view-physical
	$(STAGE) views_$* "flow/views.tcl constraints/$*.sdc" "views_physical" $(VIEW_SESSION) \
	  VIEW_STEP=constraints VIEW_MODE=$* $(OPENROAD) flow/views.tcl

# VIEW CHECKS
# The LEF's pins against the final database's, and each model's arcs against the block's
# own paths through its ports at that corner
check-views:
	status=0; \
	$(PYTHON_EXE) scripts/check_lef_pins.py $(VIEWS)/pcie_rxtl.lef $(RESULTS)/6_final.def --gds $(VIEWS)/pcie_rxtl.gds \
	  2>&1 | tee $(BUILD)/logs/check_lef_pins.log; grep -q '^check_lef_pins: PASS' $(BUILD)/logs/check_lef_pins.log || status=1; \
	for corner in SS TT FF; do \
	  $(PYTHON_EXE) scripts/check_liberty_arcs.py $(VIEWS)/pcie_rxtl_$$corner.lib $(BUILD)/reports/views_$$corner constraints/func.sdc \
	    2>&1 | tee $(BUILD)/logs/check_liberty_$$corner.log; grep -q '^check_liberty_arcs: PASS' $(BUILD)/logs/check_liberty_$$corner.log || status=1; \
	done; \
	exit $$status

# Each view check must fail on a bad input: a LEF with one pin on another layer, and the
# fast model against the slow corner's paths, as a session with both corners loaded gave it
check-views-broken:
	sed '/^  PIN rx_valid$$/,/^  END rx_valid$$/s/LAYER M4/LAYER M6/' $(VIEWS)/pcie_rxtl.lef > $(BUILD)/broken.lef
	! $(PYTHON_EXE) scripts/check_lef_pins.py $(BUILD)/broken.lef $(RESULTS)/6_final.def > $(BUILD)/logs/check_lef_broken.log 2>&1
	grep -x 'check_lef_pins: rx_valid: layer M6 in the LEF, M4 in the database' $(BUILD)/logs/check_lef_broken.log
	! $(PYTHON_EXE) scripts/check_liberty_arcs.py $(VIEWS)/pcie_rxtl_FF.lib $(BUILD)/reports/views_SS constraints/func.sdc \
	  > $(BUILD)/logs/check_liberty_broken.log 2>&1
	grep '^check_liberty_arcs: FAIL' $(BUILD)/logs/check_liberty_broken.log

# SIGN-OFF
# The sign-off command judges the final layout first; the project's own checks cover
# the targets that it does not measure. Every step runs, and the target fails if any failed.
SIGNOFF_OUT := $(CURDIR)/build/signoff/pcie_rxtl
# The sign-off run has the machine to itself, and writes its figures to runs/signoff.csv
SIGNOFF_JOBS := 14
FINAL_ODB := $(BUILD)/6_final.odb

signoff: views
	status=0; \
	{ signoff run signoff/pcie_rxtl.toml --record -j $(SIGNOFF_JOBS) 2>&1; echo $$? > $(BUILD)/logs/signoff.status; } \
	  | tee $(BUILD)/logs/signoff.log; test "$$(cat $(BUILD)/logs/signoff.status)" = 0 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	$(PYTHON_EXE) scripts/check_scan_shift.py $(RESULTS)/6_final.v $(BUILD)/chains.txt --work $(BUILD)/scan_shift \
	  2>&1 | tee $(BUILD)/logs/scan_shift.log; grep -q '^check_scan_shift: PASS' $(BUILD)/logs/scan_shift.log || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	ODB=$(FINAL_ODB) openroad -no_init -exit scripts/report_utilization.tcl 2>&1 | tee $(BUILD)/logs/utilization.log \
	  | grep -E '^(utilization|report_utilization)' ; grep -q 'report_utilization: PASS' $(BUILD)/logs/utilization.log || status=1; \
	ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef openroad -no_init -exit scripts/report_clock_tree.tcl \
	  > $(BUILD)/logs/clock_tree.log 2>&1 || status=1; grep -E '^(mode|report_clock_tree|note)' $(BUILD)/logs/clock_tree.log; \
	NETLIST=$(RESULTS)/6_final.v openroad -no_init -exit scripts/report_cell_shares.tcl 2>&1 | tee $(BUILD)/logs/cell_shares.log \
	  | grep -vE '^\[|^OpenROAD|^Features|^This program|^Components' ; grep -q 'report_cell_shares: PASS' $(BUILD)/logs/cell_shares.log || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory port-margins || status=1; \
	CHECK_DB=$(FINAL_ODB) openroad -no_init -exit scripts/check_macro_vias.tcl 2>&1 | tee $(BUILD)/logs/macro_vias.log \
	  | grep -E '^(bar without|check_macro_vias)'; grep -q 'check_macro_vias: PASS' $(BUILD)/logs/macro_vias.log || status=1; \
	$(PYTHON_EXE) scripts/check_cut_spacing.py --gds $(BUILD)/6_final.gds 2>&1 | tee $(BUILD)/logs/cut_spacing.log; \
	  grep -q '^check_cut_spacing: PASS' $(BUILD)/logs/cut_spacing.log || status=1; \
	exit $$status

# The cut spacing check must fail on one V7 cut planted 44 nm from another, in the final
# GDS and in the supply grid's list
check-cut-spacing-broken:
	! $(PYTHON_EXE) scripts/check_cut_spacing.py --gds $(BUILD)/6_final.gds --plant V7 > $(BUILD)/logs/cut_spacing_broken.log 2>&1
	grep -x '  V7 44.0 nm between .*' $(BUILD)/logs/cut_spacing_broken.log
	grep -x 'check_cut_spacing: FAIL: 1 faults' $(BUILD)/logs/cut_spacing_broken.log
	! python3 scripts/check_cut_spacing.py --cuts $(BUILD)/3_pdn_cuts.txt --plant V7 > $(BUILD)/logs/pdn_cut_spacing_broken.log 2>&1
	grep -x 'check_cut_spacing: FAIL: 1 faults' $(BUILD)/logs/pdn_cut_spacing_broken.log

# Port margins by edge and the mean clock arrival at the port registers, read from the
# sign-off run's timing facts, for the integration notes
port-margins:
	$(PYTHON_EXE) scripts/port_margins.py $(SIGNOFF_OUT)/timing 2>&1 | tee $(BUILD)/logs/port_margins.log
	grep -q '^port_margins: PASS' $(BUILD)/logs/port_margins.log

# The port margin report must fail on a slack row that it cannot read
port-margins-broken:
	rm -rf $(BUILD)/broken_timing
	cp -r $(SIGNOFF_OUT)/timing $(BUILD)/broken_timing
	sed -i '0,/^slack\tmax\tsetup\t0\t/s//slack\tmax\tsetup\t0\tnone\t/' $(BUILD)/broken_timing/func/TT/sta.tsv
	! $(PYTHON_EXE) scripts/port_margins.py $(BUILD)/broken_timing > $(BUILD)/logs/port_margins_broken.log 2>&1
	grep '^port_margins: FAIL: .*func/TT/sta.tsv:[0-9]*: unread row' $(BUILD)/logs/port_margins_broken.log

# The share check must fail once 40,000 delay cells are planted in the final netlist
check-cell-shares-broken:
	! NETLIST=$(RESULTS)/6_final.v PLANT_HOLD_BUFFERS=40000 openroad -no_init -exit scripts/report_cell_shares.tcl \
	  > $(BUILD)/logs/cell_shares_broken.log 2>&1
	grep -E '^hold and delay buffers .* FAIL$$' $(BUILD)/logs/cell_shares_broken.log

ci:
	bash .ci/run

test: ci

-include model/model.mk
-include tests/xcheck/xcheck.mk

clean:
	rm -rf $(BUILD)
