# Upwind-FEC build: RTL to a placed database, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all tech synth floorplan pdn place ci-flow check-flow check-flow-func check-flow-shift check-floorplan early bench ci model signoff clean-flow scan-flush xcheck wrap FORCE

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
	@scripts/stamp $@ $(FLOW_DIR)/5_cts.odb flow/route.tcl flow/via_guard.tcl flow/stage.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
$(STAMPS)/eco: $(FLOW_DIR)/6_route.odb FORCE
	@scripts/stamp $@ $(FLOW_DIR)/6_grt.odb $(FLOW_DIR)/6_route.odb $(FLOW_DIR)/6_route_v1.txt flow/eco.tcl flow/via_guard.tcl flow/port_hold_fast.tcl flow/stage.tcl \
	  flow/settings.tcl $(wildcard constraints/*.sdc)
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
	@grep -E '^route: .*(WNS|done|via guard)' $(LOGS)/6_route.log
route: $(FLOW_DIR)/6_route.odb

# Scripted ECO on the routed database. It runs alone in the sequence, and each of its
# detailed routings works over the whole block, so it has a thread count of its own,
# pinned so that it repeats exactly.
ECO_THREADS ?= 8
$(FLOW_DIR)/7_eco.odb: $(STAMPS)/eco
	THREADS=$(ECO_THREADS) $(OPENROAD) -log $(LOGS)/7_eco.log flow/eco.tcl > /dev/null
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

# Hand-off views, one corner or mode a session. Each corner writes its SPEF, SS and FF
# their Liberty models, and SS also the netlists, the functional SDC and the LEF abstract;
# the shift session writes its SDC on the SS parasitics.
VIEWS := $(FLOW_DIR)/views
VIEW_INPUTS := $(FLOW_DIR)/8_final.odb flow/views.tcl flow/stage.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
VIEW_FILES := $(foreach corner,SS TT FF,$(VIEWS)/upwind_fec_$(corner).spef) $(VIEWS)/upwind_fec_SS.lib \
  $(VIEWS)/upwind_fec_FF.lib $(VIEWS)/upwind_fec_shift.sdc $(VIEWS)/upwind_fec.gds
view_session = mkdir -p $(LOGS); VIEW_CORNER=$(1) VIEW_MODE=$(2) $(OPENROAD) -log $(LOGS)/9_views_$(3).log \
  flow/views.tcl > /dev/null
$(VIEWS)/upwind_fec_SS.spef $(VIEWS)/upwind_fec_SS.lib &: $(VIEW_INPUTS)
	$(call view_session,SS,func,SS)
$(VIEWS)/upwind_fec_FF.spef $(VIEWS)/upwind_fec_FF.lib &: $(VIEW_INPUTS)
	$(call view_session,FF,func,FF)
$(VIEWS)/upwind_fec_TT.spef: $(VIEW_INPUTS)
	$(call view_session,TT,func,TT)
$(VIEWS)/upwind_fec_shift.sdc: $(VIEWS)/upwind_fec_SS.spef
	$(call view_session,SS,shift,shift)
$(VIEWS)/upwind_fec.gds: $(FLOW_DIR)/8_final.gds
	@mkdir -p $(VIEWS)
	ln -f $< $@ 2> /dev/null || cp $< $@

define HANDOFF_LIST
Hand-off views of upwind_fec, built by make views from $(FLOW_DIR)/8_final.odb

upwind_fec.gds             layout on M1 to M7, no shape above M7
upwind_fec.lef             abstract: outline, signal and supply pins, obstructions on M1 to M7
upwind_fec.v               netlist without fill, decap and tap cells (tie cells kept)
upwind_fec_physical.v      netlist with every cell and the VDD and VSS ports
upwind_fec_SS.spef         extracted parasitics at SS, TT and FF (one set of ASAP7 rules)
upwind_fec_TT.spef
upwind_fec_FF.spef
upwind_fec_func.sdc        constraints of the functional mode, without port drivers
upwind_fec_shift.sdc       constraints of the scan shift mode, without port drivers
upwind_fec_SS.lib          timing model of the functional mode at SS (core_clk and s_axi_* ports on core_clk)
upwind_fec_FF.lib          timing model of the functional mode at FF (core_clk and s_axi_* ports on core_clk)
axi_core_clk.sdc           two-cycle paths of the s_axi_* ports on core_clk, for chip timing with the models
upwind_fec_ports.txt       port timing of both models and of the netlist against the port budgets
asap7_tech_m7.lef          technology LEF of the seven-metal stack
tech.py                    flow/tech.py, the script that removes M8, M9 and their vias from the kit's
                           technology LEF, routing layers and extraction rules
endef
export HANDOFF_LIST

# Every view is read back before the list is written
$(VIEWS)/HANDOFF: $(VIEW_FILES) scripts/check_views.sh scripts/check_views.tcl scripts/check_views.py \
  scripts/check_abstract.py flow/tech.py constraints/views/axi_core_clk.sdc
	cp flow/tech.py $(TECH_LEF) constraints/views/axi_core_clk.sdc $(VIEWS)/
	scripts/check_views.sh $(FLOW_DIR) | tee $(LOGS)/9_views_check.log
	{ echo "$$HANDOFF_LIST"; echo; cd $(VIEWS) && sha256sum $$(echo "$$HANDOFF_LIST" | awk 'NR > 2 && $$1 ~ /\./ {print $$1}'); } > $@
views: $(VIEWS)/HANDOFF

# Own checks of the targets that sign-off does not measure, the scan flush through the
# routed chains and the four-state reset check. check-final builds what they read and
# final-checks runs every one of them, so that one failure does not hide another. Each
# check also runs alone on whatever database is there, as its [[fault]] entry does.
.PHONY: check-final final-checks check-clock-tree check-slvt check-floorplan-final check-gds-layers \
  check-scan-final check-abstract sources
FINAL_CHECKS := check-clock-tree check-slvt check-floorplan-final check-gds-layers check-scan-final xcheck \
  check-abstract

check-final: $(FLOW_DIR)/8_final.gds views
	@$(MAKE) --no-print-directory final-checks

final-checks:
	@failed=""; \
	for check in $(FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL final checks:$$failed"; exit 1; fi; \
	echo "PASS final checks: $(FINAL_CHECKS)"

# An OpenROAD check passes only on exit 0 together with its own PASS summary line
define openroad_check
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/$(1).log; status=0; \
	CHECK_ODB=$(FLOW_DIR)/8_final.odb CHECK_STAGE=final $(OPENROAD) -threads 4 -log $(LOGS)/$(1).log \
	  scripts/$(2) > /dev/null || status=$$?; \
	grep -E '^(PASS|FAIL)' $(LOGS)/$(1).log; \
	[ $$status -eq 0 ] && grep -qE '^$(3): PASS' $(LOGS)/$(1).log
endef

check-clock-tree:
	$(call openroad_check,check_clock_tree,check_clock_tree.tcl,Clock tree check)

check-slvt:
	$(call openroad_check,check_slvt,check_slvt.tcl,SLVT check)

check-floorplan-final:
	$(call openroad_check,check_floorplan_final,check_floorplan.tcl,Floorplan check)

check-gds-layers:
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(KIT)/KLayout/asap7.lyt $(FLOW_DIR)/8_final.gds

check-scan-final:
	scripts/scan_flush/run.sh $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/scan_final

# LEF abstract of the hand-off views against the M7 ceiling and the netlist's ports
check-abstract:
	$(PYTHON) scripts/check_abstract.py $(FLOW_DIR)/views/upwind_fec.lef

# Feed points of the final grid for the static drop; [[rebuilt]] holds signoff's copy to this one
$(FLOW_DIR)/upwind_fec.sources.toml: $(FLOW_DIR)/8_final.odb scripts/power_sources.tcl
	@mkdir -p $(LOGS)
	$(OPENROAD) -threads 4 -log $(LOGS)/power_sources.log scripts/power_sources.tcl > /dev/null || \
	  { grep -E '^(PASS|FAIL)' $(LOGS)/power_sources.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/power_sources.log
sources: $(FLOW_DIR)/upwind_fec.sources.toml
signoff: $(FLOW_DIR)/upwind_fec.sources.toml

# Checks on the placed block, one target each so that make -j runs them side by side
check-flow: check-flow-func check-flow-shift check-floorplan
check-flow-func check-flow-shift: check-flow-%: $(FLOW_DIR)/4_place.odb
	SIGNOFF_MODE=$* $(OPENROAD) -log $(LOGS)/check_flow_$*.log scripts/check_flow.tcl > /dev/null || \
	  { grep -E '^(PASS|FAIL)' $(LOGS)/check_flow_$*.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_flow_$*.log
check-floorplan: $(FLOW_DIR)/4_place.odb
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

# Bench run across the 15-bit wrap of next, outside CI (about 5 minutes with the build)
wrap:
	bash tb/run.sh +test=wrap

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
# SIGNOFF_ARGS passes --record (which writes runs/signoff.csv) or -j to the sign-off run.
SIGNOFF_ARGS ?=
signoff: views
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)
