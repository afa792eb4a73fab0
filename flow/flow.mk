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
	$(call flow_stage,stitch,$(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_COMMON) flow/constraints/peq_solver.sdc $(FLOW_DIR)/5_1_global.odb,,$(FLOW_DIR)/5_place.odb,\
	  $(call flow_openroad,scan_stitch.tcl,$(FLOW_DIR)/5_1_global.odb,$(FLOW_DIR)/5_place.odb,FLOW_SDC=flow/constraints/peq_solver.sdc))

# Placed timing in each mode, picture and congestion
FLOW_SDC_FILES = flow/constraints/peq_solver.sdc flow/constraints/func.sdc flow/constraints/shift.sdc
flow-report: flow-stitch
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
