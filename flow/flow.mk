# Physical flow through global placement, included by the top Makefile
#
# Each stage reruns only when the content of its inputs changes. Its recipe hashes the
# input files and settings and compares the sum with the stamp of the last good run.

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
FLOW_ORFS = $(FLOW_DIR)/orfs
FLOW_SYNTH = $(FLOW_ORFS)/results/asap7/peq_solver/base
FLOW_SCRIPTS = flow/scripts
FLOW_COMMON = flow/scripts/load.tcl

# Synthesis settings that the platform would overwrite from its own config
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# RTL from design.json, unless PEQ_VERILOG_FILES names a trial netlist's sources
FLOW_RTL = $(if $(strip $(PEQ_VERILOG_FILES)),$(PEQ_VERILOG_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

# $(1) stage, $(2) input files, $(3) settings, $(4) output, $(5) command
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs
	@test -n "$(FLOW_HOME)" || { echo "$(1): FLOW_HOME is not set"; exit 1; }
	@for input in $(2); do test -f $$input || { echo "$(1): missing input $$input"; exit 1; }; done
	@hash=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(FLOW_DIR)/$(1).hash; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -f $(4) ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  ( $(5) ) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -25 $(FLOW_DIR)/logs/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	  echo $$hash > $$stamp; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# $(1) script, $(2) input database, $(3) output database, $(4) more environment
flow_openroad = env FLOW_SCRIPTS=$(FLOW_SCRIPTS) STAGE_IN=$(2) STAGE_OUT=$(3) $(4) \
	openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/$(1)

.PHONY: synth floorplan place ci-flow flow-scan flow-pdn flow-global flow-stitch flow-report

# Synthesis (ORFS)
synth:
	@test -n "$(strip $(FLOW_RTL))" || { echo "synth: no RTL (design.json lists no files)"; exit 1; }
	$(call flow_stage,synth,flow/config.mk flow/constraints/peq_solver.sdc $(FLOW_RTL),$(FLOW_DONT_USE) $(FLOW_RTL),$(FLOW_DIR)/1_synth.v,\
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_ORFS)) \
	    NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' clean_synth synth && \
	  cp $(FLOW_SYNTH)/1_synth.odb $(FLOW_DIR)/1_synth.odb && \
	  cp $(FLOW_SYNTH)/1_2_yosys.v $(FLOW_DIR)/1_synth.v && \
	  cp $(FLOW_ORFS)/reports/asap7/peq_solver/base/synth_stat.txt $(FLOW_DIR)/synth_stat.txt)
	@grep -E "cells$$|Chip area" $(FLOW_DIR)/synth_stat.txt

# Outline, macros and keep-outs
floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_COMMON) $(FLOW_DIR)/1_synth.odb,,$(FLOW_DIR)/2_floorplan.odb,\
	  $(call flow_openroad,floorplan.tcl,$(FLOW_DIR)/1_synth.odb,$(FLOW_DIR)/2_floorplan.odb))
	@grep "^Floorplan:" $(FLOW_DIR)/logs/floorplan.log | head -3

# Scan flops
flow-scan: floorplan
	$(call flow_stage,scan,$(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_floorplan.odb,,$(FLOW_DIR)/3_scan.odb,\
	  $(call flow_openroad,scan_replace.tcl,$(FLOW_DIR)/2_floorplan.odb,$(FLOW_DIR)/3_scan.odb))

# Tap cells and power grid
flow-pdn: flow-scan
	$(call flow_stage,pdn,$(FLOW_SCRIPTS)/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_scan.odb,,$(FLOW_DIR)/4_pdn.odb,\
	  $(call flow_openroad,pdn.tcl,$(FLOW_DIR)/3_scan.odb,$(FLOW_DIR)/4_pdn.odb))

# Pins and global placement
# Placement is driven by the functional mode. With scan_en free, timing-driven placement
# chained buffers onto scan_en and doubled the functional TNS. The stages after the clock
# tree take peq_solver.sdc, with scan_en free, so that shift paths get hold repair.
flow-global: flow-pdn
	$(call flow_stage,global,$(FLOW_SCRIPTS)/place.tcl $(FLOW_COMMON) flow/constraints/peq_solver.sdc flow/constraints/func.sdc $(FLOW_DIR)/4_pdn.odb,,$(FLOW_DIR)/5_1_global.odb,\
	  $(call flow_openroad,place.tcl,$(FLOW_DIR)/4_pdn.odb,$(FLOW_DIR)/5_1_global.odb,FLOW_SDC=flow/constraints/func.sdc))

# Scan chains and electrical repair
flow-stitch: flow-global
	$(call flow_stage,stitch,$(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_SCRIPTS)/slack.tcl flow/constraints/peq_solver.sdc $(FLOW_DIR)/5_1_global.odb,,$(FLOW_DIR)/5_place.odb,\
	  $(call flow_openroad,scan_stitch.tcl,$(FLOW_DIR)/5_1_global.odb,$(FLOW_DIR)/5_place.odb,FLOW_SDC=flow/constraints/peq_solver.sdc))

# Placed timing in each mode, picture and congestion
FLOW_SDC_FILES = flow/constraints/peq_solver.sdc flow/constraints/func.sdc flow/constraints/shift.sdc
flow-report: flow-stitch
	@test -n "$(PYTHON_EXE)" || { echo "report: PYTHON_EXE is not set (a Python with the klayout module)"; exit 1; }
	$(call flow_stage,report,$(FLOW_SCRIPTS)/report.tcl $(FLOW_SCRIPTS)/layout_image.py $(FLOW_COMMON) $(FLOW_SDC_FILES) $(FLOW_DIR)/5_place.odb,,$(FLOW_DIR)/reports/func/summary.rpt,\
	  $(call flow_openroad,report.tcl,$(FLOW_DIR)/5_place.odb,,FLOW_MODE=func FLOW_SDC=flow/constraints/func.sdc STAGE_REPORTS=$(FLOW_DIR)/reports/func) && \
	  $(call flow_openroad,report.tcl,$(FLOW_DIR)/5_place.odb,,FLOW_MODE=shift FLOW_SDC=flow/constraints/shift.sdc STAGE_REPORTS=$(FLOW_DIR)/reports/shift) && \
	  $(call flow_openroad,report.tcl,$(FLOW_DIR)/5_place.odb,,FLOW_MODE=flow FLOW_SDC=flow/constraints/peq_solver.sdc STAGE_REPORTS=$(FLOW_DIR)/reports/flow) && \
	  grep -h "GPL-1005\|GPL-1014" $(FLOW_DIR)/logs/global.log > $(FLOW_DIR)/reports/congestion.rpt && \
	  $(PYTHON_EXE) $(FLOW_SCRIPTS)/layout_image.py $(FLOW_DIR)/5_place.def $(FLOW_DIR)/reports/placed.png)
	@cat $(FLOW_DIR)/reports/func/summary.rpt $(FLOW_DIR)/reports/congestion.rpt

place: flow-report

# CI: the flow through global placement, then the floorplan and scan targets
ci-flow: place
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --floorplan $(FLOW_DIR)/2_floorplan.odb --placed $(FLOW_DIR)/5_place.odb

# Stages after placement run with the slow and fast libraries, on flow.sdc with scan_en
# free, so that shift paths also get hold repair.
FLOW_BOTH = FLOW_CORNERS="slow fast" FLOW_SDC=flow/constraints/flow.sdc
FLOW_LATE = $(FLOW_COMMON) $(FLOW_SCRIPTS)/slack.tcl flow/constraints/peq_solver.sdc flow/constraints/flow.sdc

.PHONY: cts grt route eco balance final gds layout

# Clock trees and repair
cts: flow-stitch
	$(call flow_stage,cts,$(FLOW_SCRIPTS)/cts.tcl $(FLOW_LATE) $(FLOW_DIR)/5_place.odb,,$(FLOW_DIR)/6_cts.odb,\
	  $(call flow_openroad,cts.tcl,$(FLOW_DIR)/5_place.odb,$(FLOW_DIR)/6_cts.odb,$(FLOW_BOTH)))
	@grep -A3 "^After repair" $(FLOW_DIR)/logs/cts.log | tail -3

# Global routing and repair
grt: cts
	$(call flow_stage,grt,$(FLOW_SCRIPTS)/global_route.tcl $(FLOW_LATE) $(FLOW_DIR)/6_cts.odb,,$(FLOW_DIR)/7_grt.odb,\
	  $(call flow_openroad,global_route.tcl,$(FLOW_DIR)/6_cts.odb,$(FLOW_DIR)/7_grt.odb,$(FLOW_BOTH) STAGE_REPORTS=$(FLOW_DIR)/reports/grt))

# Fill and detailed routing
route: grt
	$(call flow_stage,route,$(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/7_grt.odb,,$(FLOW_DIR)/8_route.odb,\
	  $(call flow_openroad,detail_route.tcl,$(FLOW_DIR)/7_grt.odb,$(FLOW_DIR)/8_route.odb,STAGE_REPORTS=$(FLOW_DIR)/reports/route))

# Timing ECO on the routed database: eco_extract.tcl extracts its parasitics in a session that
# writes no database, and eco.tcl repairs on them. With ECO_REROUTE = 1 it adds and resizes
# cells as well as swapping thresholds, removes every signal wire and writes 9_eco_edit.odb,
# detail_route.tcl routes the block again from its guides, and eco_check.tcl ends the stage
# routed clean or stops with the cause. With ECO_REROUTE = 0 it only chooses threshold swaps,
# which eco_apply.tcl makes on the routed wires.
# The flow uses 1. In run G1 the SRAM write-data pins missed hold by up to 10.6 ps at FF after
# routing, and swaps alone left -3.5 ps with no cell on the path to slow.
ECO_REROUTE ?= 1
eco: route
	$(call flow_stage,eco,$(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_SCRIPTS)/eco_check.tcl $(FLOW_SCRIPTS)/eco_apply.tcl $(FLOW_LATE) $(FLOW_DIR)/8_route.odb,ECO_REROUTE=$(ECO_REROUTE),$(FLOW_DIR)/9_eco.odb,\
	  rm -f $(FLOW_DIR)/9_eco.odb $(FLOW_DIR)/9_eco_edit.odb && \
	  $(call flow_openroad,eco_extract.tcl,$(FLOW_DIR)/8_route.odb,,STAGE_REPORTS=$(FLOW_DIR)/reports/eco) && \
	  $(call flow_openroad,eco.tcl,$(FLOW_DIR)/8_route.odb,$(FLOW_DIR)/9_eco_edit.odb,$(FLOW_BOTH) STAGE_REPORTS=$(FLOW_DIR)/reports/eco ECO_REROUTE=$(ECO_REROUTE)) && \
	  if [ "$(ECO_REROUTE)" = 1 ]; then \
	    $(call flow_openroad,detail_route.tcl,$(FLOW_DIR)/9_eco_edit.odb,$(FLOW_DIR)/9_eco.odb,STAGE_REPORTS=$(FLOW_DIR)/reports/eco) && \
	    $(call flow_openroad,eco_check.tcl,$(FLOW_DIR)/9_eco.odb,,$(FLOW_BOTH) STAGE_REPORTS=$(FLOW_DIR)/reports/eco) || exit 1; \
	  fi && \
	  $(call flow_openroad,eco_apply.tcl,$(FLOW_DIR)/8_route.odb,$(FLOW_DIR)/9_eco.odb,STAGE_REPORTS=$(FLOW_DIR)/reports/eco ECO_REROUTE=$(ECO_REROUTE)))

# cfg_clk balance on the routed database: eco_extract.tcl extracts 9_eco.odb, balance.tcl
# chooses threshold swaps of the cfg_clk port's balance buffers, eco_apply.tcl makes them.
balance: eco
	$(call flow_stage,balance,$(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/balance.tcl $(FLOW_SCRIPTS)/eco_apply.tcl $(FLOW_LATE) $(FLOW_DIR)/9_eco.odb,,$(FLOW_DIR)/9_balance.odb,\
	  rm -f $(FLOW_DIR)/9_balance.odb && \
	  $(call flow_openroad,eco_extract.tcl,$(FLOW_DIR)/9_eco.odb,,STAGE_REPORTS=$(FLOW_DIR)/reports/balance) && \
	  $(call flow_openroad,balance.tcl,$(FLOW_DIR)/9_eco.odb,,$(FLOW_BOTH) STAGE_REPORTS=$(FLOW_DIR)/reports/balance) && \
	  $(call flow_openroad,eco_apply.tcl,$(FLOW_DIR)/9_eco.odb,$(FLOW_DIR)/9_balance.odb,STAGE_REPORTS=$(FLOW_DIR)/reports/balance ECO_REROUTE=0))
	@grep "^cfg_clk balance" $(FLOW_DIR)/logs/balance.log

# Final database, DEF, netlist, parasitics and reports
final: balance
	$(call flow_stage,final,$(FLOW_SCRIPTS)/final.tcl $(FLOW_LATE) $(FLOW_DIR)/9_balance.odb,,$(FLOW_DIR)/10_final.odb,\
	  $(call flow_openroad,final.tcl,$(FLOW_DIR)/9_balance.odb,$(FLOW_DIR)/10_final.odb,$(FLOW_BOTH) STAGE_OUT_DIR=$(FLOW_DIR) STAGE_REPORTS=$(FLOW_DIR)/reports/final))
	@cat $(FLOW_DIR)/reports/final/summary.rpt

# GDS, streamed by the platform's KLayout script with its layer map. The DEF goes into the
# ORFS results folder, since the generated .lyt finds the LEFs relative to it.
gds: final
	$(call flow_stage,gds,$(FLOW_DIR)/10_final.def,,$(FLOW_DIR)/10_final.gds,\
	  mkdir -p $(FLOW_SYNTH) $(FLOW_ORFS)/logs/asap7/peq_solver/base && \
	  cp $(FLOW_DIR)/10_final.def $(FLOW_SYNTH)/6_final.def && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_ORFS)) do-gds && \
	  cp $(FLOW_SYNTH)/6_final.gds $(FLOW_DIR)/10_final.gds)

layout: gds

# Hand-off views
# Every view has a session of its own, and each Liberty corner is written with only that
# corner loaded: with both loaded, the fast model takes the slow clock-to-output.
VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_DB = $(FLOW_DIR)/10_final.odb
VIEWS_INPUTS = $(FLOW_SCRIPTS)/views.tcl $(FLOW_COMMON) $(VIEWS_DB)
VIEWS_SDC_FILES = flow/constraints/peq_solver.sdc flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/views.sdc
VIEWS_SPEF = $(FLOW_DIR)/10_final.spef

# $(1) view, $(2) output, $(3) more environment
flow_view = $(call flow_openroad,views.tcl,$(VIEWS_DB),,VIEW_KIND=$(1) VIEW_OUT=$(2) $(3))

.PHONY: views views-files views-lef views-netlist views-liberty views-sdc views-check views-release

# GDS and the final stage's SPEF. ASAP7 has one set of extraction rules, so the SS and FF
# files hold the same extraction, named by corner for the chip's timing setup.
views-files: gds
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/10_final.gds $(VIEWS_DIR)/peq_solver.gds
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/peq_solver_ss.spef
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/peq_solver_ff.spef

views-lef: final
	$(call flow_stage,views_lef,$(VIEWS_INPUTS),,$(VIEWS_DIR)/peq_solver.lef,\
	  $(call flow_view,lef,$(VIEWS_DIR)/peq_solver.lef))

views-netlist: final
	$(call flow_stage,views_netlist,$(VIEWS_INPUTS),,$(VIEWS_DIR)/peq_solver.v,\
	  $(call flow_view,netlist,$(VIEWS_DIR)/peq_solver.v))

# Liberty from views.sdc, which sets no input driver and no output load
views-liberty: views-files
	$(call flow_stage,views_ss,$(VIEWS_INPUTS) $(VIEWS_SDC_FILES) $(VIEWS_SPEF),slow,$(VIEWS_DIR)/peq_solver_ss.lib,\
	  $(call flow_view,liberty,$(VIEWS_DIR)/peq_solver_ss.lib,FLOW_CORNERS=slow VIEW_SDC=flow/constraints/views.sdc VIEW_SPEF=$(VIEWS_SPEF)))
	$(call flow_stage,views_ff,$(VIEWS_INPUTS) $(VIEWS_SDC_FILES) $(VIEWS_SPEF),fast,$(VIEWS_DIR)/peq_solver_ff.lib,\
	  $(call flow_view,liberty,$(VIEWS_DIR)/peq_solver_ff.lib,FLOW_CORNERS=fast VIEW_SDC=flow/constraints/views.sdc VIEW_SPEF=$(VIEWS_SPEF)))

# The integrator's SDC of each mode is the mode as signed off, driver and load included,
# with each port budget's reference register written out by name.
views-sdc: views-files
	$(call flow_stage,views_sdc_func,$(VIEWS_INPUTS) $(VIEWS_SDC_FILES) $(VIEWS_SPEF),func,$(VIEWS_DIR)/peq_solver_func.sdc,\
	  $(call flow_view,sdc,$(VIEWS_DIR)/peq_solver_func.sdc,FLOW_CORNERS=slow VIEW_SDC=flow/constraints/func.sdc VIEW_SPEF=$(VIEWS_SPEF)))
	$(call flow_stage,views_sdc_shift,$(VIEWS_INPUTS) $(VIEWS_SDC_FILES) $(VIEWS_SPEF),shift,$(VIEWS_DIR)/peq_solver_shift.sdc,\
	  $(call flow_view,sdc,$(VIEWS_DIR)/peq_solver_shift.sdc,FLOW_CORNERS=slow VIEW_SDC=flow/constraints/shift.sdc VIEW_SPEF=$(VIEWS_SPEF)))

views: views-files views-lef views-netlist views-liberty views-sdc

# The views against the routed block: Liberty arcs at SS and FF, LEF pins and layers
views-check: views
	@test -n "$(PYTHON_EXE)" || { echo "views-check: PYTHON_EXE is not set (a Python with the klayout module)"; exit 1; }
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_DIR) --db $(VIEWS_DB) --spef $(VIEWS_SPEF) \
	  --threads $(FLOW_THREADS)

# The released LEF and Liberty are committed under views/, and sign-off's [[rebuilt]]
# entries hold them equal to the ones that make views builds. This copies a build's views
# there for a release commit.
VIEWS_RELEASED = peq_solver.lef peq_solver_ss.lib peq_solver_ff.lib
views-release: views
	@mkdir -p views
	for view in $(VIEWS_RELEASED); do cp $(VIEWS_DIR)/$$view views/$$view || exit 1; done
