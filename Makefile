# Upwind-FEC build: RTL to a placed database, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all tech synth floorplan pdn place ci-flow check-flow early bench ci model signoff clean-flow scan-flush xcheck FORCE

PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
SIGNOFF ?= signoff

# Shared by the stage scripts
export FLOW_DIR := build/flow
export THREADS ?= 8
export TECH_LEF := $(FLOW_DIR)/tech/asap7_tech_m7.lef
export MAX_ROUTING_LAYER := M7
KIT := $(FLOW_HOME)/platforms/asap7
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
CONFIG := signoff/upwind_fec.toml

# Synthesis sources: design.json's list without the macros' behavioural models
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/macros/")))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/fec_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/fec_*/*.sv)) rtl/upwind_fec.sv
endif

all: place

# Stage inputs are hashed, and a stage is redone when its stamp's content changes
$(STAMPS)/tech: FORCE
	@scripts/stamp $@ flow/tech.py
$(STAMPS)/synth: $(TECH_LEF) FORCE
	@scripts/stamp $@ $(STAMPS)/tech $(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/abc.script
$(STAMPS)/floorplan: $(FLOW_DIR)/1_synth.v FORCE
	@scripts/stamp $@ $(STAMPS)/tech $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
$(STAMPS)/pdn: $(FLOW_DIR)/2_floorplan.odb FORCE
	@scripts/stamp $@ $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl
$(STAMPS)/place: $(FLOW_DIR)/3_pdn.odb FORCE
	@scripts/stamp $@ $(STAMPS)/tech $(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/scan_insert.tcl \
	  flow/scan_stitch.tcl flow/settings.tcl flow/layout_image.py $(wildcard constraints/*.sdc)
$(STAMPS)/cts: $(FLOW_DIR)/4_place.odb FORCE
	@scripts/stamp $@ $(FLOW_DIR)/4_place.odb flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/stage.tcl \
	  flow/settings.tcl $(wildcard constraints/*.sdc)
$(STAMPS)/route: $(FLOW_DIR)/5_cts.odb FORCE
	@scripts/stamp $@ $(FLOW_DIR)/5_cts.odb flow/route.tcl flow/stage.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
$(STAMPS)/eco: $(FLOW_DIR)/6_route.odb FORCE
	@scripts/stamp $@ $(FLOW_DIR)/6_route.odb flow/eco.tcl flow/stage.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
$(STAMPS)/finish: $(FLOW_DIR)/7_eco.odb FORCE
	@scripts/stamp $@ $(FLOW_DIR)/7_eco.odb flow/finish.tcl flow/stage.tcl flow/settings.tcl

# Technology: M7 stack, extraction rules, layer map and plain Liberty
$(TECH_LEF): $(STAMPS)/tech
	@mkdir -p $(LOGS)
	$(PYTHON) flow/tech.py $(FLOW_DIR)/tech $(FLOW_DIR)/lib \
	  $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram7_256x256.lef | tee $(LOGS)/0_tech.log
tech: $(TECH_LEF)

# Synthesis
$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	SYNTH_FILES="$(RTL_FILES)" $(YOSYS) -q -c flow/synth.tcl -l $(LOGS)/1_synth.log
	@grep -E 'cells$$|Chip area' $(FLOW_DIR)/reports/synth_stat.txt | head -2
synth: $(FLOW_DIR)/1_synth.v

# Floorplan and power grid
$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl > /dev/null
pdn: $(FLOW_DIR)/3_pdn.odb

# Placement with scan
$(FLOW_DIR)/4_place.odb: $(STAMPS)/place
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl > /dev/null
	$(KLAYOUT_PYTHON) flow/layout_image.py $(FLOW_DIR)/tech/asap7_m7.lyt $(KIT)/KLayout/asap7.lyp \
	  $(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.png 2> $(LOGS)/4_place_image.log
	@cat $(FLOW_DIR)/reports/place_summary.txt
place: $(FLOW_DIR)/4_place.odb

# Clock tree, gated branches and repair
$(FLOW_DIR)/5_cts.odb: $(STAMPS)/cts
	$(OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl > /dev/null
	@grep -E '^(cts: .*(timing|WNS)|clock balance legal: (all|port|u_))' $(LOGS)/5_cts.log
cts: $(FLOW_DIR)/5_cts.odb

# Global and detailed routing
$(FLOW_DIR)/6_route.odb: $(STAMPS)/route
	$(OPENROAD) -log $(LOGS)/6_route.log flow/route.tcl > /dev/null
	@grep -E '^route: .*(WNS|done)' $(LOGS)/6_route.log
route: $(FLOW_DIR)/6_route.odb

# Scripted ECO on the routed database
$(FLOW_DIR)/7_eco.odb: $(STAMPS)/eco
	$(OPENROAD) -log $(LOGS)/7_eco.log flow/eco.tcl > /dev/null
	@grep -E '^eco: ' $(LOGS)/7_eco.log
eco: $(FLOW_DIR)/7_eco.odb

# Fill and final database
$(FLOW_DIR)/8_final.odb: $(STAMPS)/finish
	$(OPENROAD) -log $(LOGS)/8_finish.log flow/finish.tcl > /dev/null
	@grep -E '^finish: ' $(LOGS)/8_finish.log
finish: $(FLOW_DIR)/8_final.odb

# GDS from the final DEF and the kit's cell layouts; the fake macros have none
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FLOW_DIR)/8_final.gds: $(FLOW_DIR)/8_final.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --tech $(FLOW_DIR)/tech/asap7_m7.lyt --def $(FLOW_DIR)/8_final.def \
	  --top upwind_fec --allow-empty 'fakeregfile_128x64|fakeram7_256x256' --output $@ $(GDS_CELLS) \
	  2>&1 | tee $(LOGS)/8_gds.log
gds: $(FLOW_DIR)/8_final.gds

# Hand-off views, one corner a session; the SS session also writes the netlist, SDC and LEF
VIEW_CORNERS := SS TT FF
$(FLOW_DIR)/views/upwind_fec_%.lib: $(FLOW_DIR)/8_final.odb flow/views.tcl flow/stage.tcl
	VIEW_CORNER=$* $(OPENROAD) -log $(LOGS)/9_views_$*.log flow/views.tcl > /dev/null
views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/views/upwind_fec_$(corner).lib) $(FLOW_DIR)/8_final.gds

# Own checks of the targets that sign-off does not measure, the scan flush through the
# routed chains and the four-state reset check
check-final: $(FLOW_DIR)/8_final.gds
	status=0; \
	CHECK_ODB=$(FLOW_DIR)/8_final.odb $(OPENROAD) -log $(LOGS)/check_clock_tree.log scripts/check_clock_tree.tcl \
	  > /dev/null || status=1; \
	grep -E '^(PASS|FAIL)' $(LOGS)/check_clock_tree.log; \
	CHECK_ODB=$(FLOW_DIR)/8_final.odb $(OPENROAD) -log $(LOGS)/check_slvt.log scripts/check_slvt.tcl \
	  > /dev/null || status=1; \
	grep -E '^(PASS|FAIL)' $(LOGS)/check_slvt.log; \
	CHECK_ODB=$(FLOW_DIR)/8_final.odb CHECK_STAGE=final $(OPENROAD) -log $(LOGS)/check_floorplan_final.log \
	  scripts/check_floorplan.tcl > /dev/null || status=1; \
	grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan_final.log; \
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(KIT)/KLayout/asap7.lyt $(FLOW_DIR)/8_final.gds || status=1; \
	scripts/scan_flush/run.sh $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/scan_final || status=1; \
	bash scripts/xcheck/xcheck.sh || status=1; \
	exit $$status

# Checks on the placed block
check-flow: $(FLOW_DIR)/4_place.odb
	SIGNOFF_MODE=func $(OPENROAD) -log $(LOGS)/check_flow_func.log scripts/check_flow.tcl > /dev/null || \
	  { grep -E '^(PASS|FAIL)' $(LOGS)/check_flow_func.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_flow_func.log
	SIGNOFF_MODE=shift $(OPENROAD) -log $(LOGS)/check_flow_shift.log scripts/check_flow.tcl > /dev/null || \
	  { grep -E '^(PASS|FAIL)' $(LOGS)/check_flow_shift.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_flow_shift.log
	CHECK_ODB=$(FLOW_DIR)/4_place.odb $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || \
	  { grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan.log

ci-flow: check-flow

early: $(FLOW_DIR)/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/4_place.odb

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# Scan flush through every chain
SCAN_ODB ?= $(FLOW_DIR)/4_place.odb
scan-flush: $(SCAN_ODB)
	scripts/scan_flush/run.sh $(SCAN_ODB) build/scan

# Four-state reset check of the RTL
xcheck:
	bash scripts/xcheck/xcheck.sh

# The landing test
ci:
	scripts/ci.sh

model:
	$(MAKE) -C model/murphi

# Sign-off of the final database and GDS, then the project's own target checks. Both
# always run, so that one failure does not hide the other.
signoff: views
	status=0; \
	$(SIGNOFF) run $(CONFIG) || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)
