SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export NUM_CORES = 8
include flow/config.mk
include $(PLATFORM_DIR)/config.mk

export FLOW_DIR = $(CURDIR)/flow
export FLOW_BUILD = $(CURDIR)/build/flow
export MODE_SDC = $(CURDIR)/constraints/mvem_func.sdc
SCRATCH_SIZE = /var/cache/mvem-scratch/flow/size.txt
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
OPENROAD = openroad -no_splash -no_init -exit -threads $(NUM_CORES)
STAGE = python3 scripts/stage.py --dir $(FLOW_BUILD)
CONSTRAINTS = $(wildcard constraints/*.sdc)
COMMON = flow/common.tcl $(CONSTRAINTS) --section flow/config.mk:DESIGN,MACROS,CORNERS

.PHONY: tcl all synth floorplan pins scan grid global_place detail_place repair place early check-floorplan \
  check-floorplan-fault check-flow-fault sources synth-size ci signoff clean

all: place

# SYNTHESIS
synth:
	@$(STAGE) 1_synth --input $(VERILOG_FILES) --section flow/config.mk:DESIGN,MACROS,CORNERS,SYNTHESIS \
	  --output $(FLOW_BUILD)/1_synth.odb --var VERILOG_FILES VERILOG_TOP_PARAMS -- bash -c '$(ORFS) WORK_HOME=$(FLOW_BUILD)/orfs clean_synth synth && \
	  cp $(FLOW_BUILD)/orfs/results/ihp-sg13g2/mvem/base/1_synth.odb $(FLOW_BUILD)/1_synth.odb && \
	  cp $(FLOW_BUILD)/orfs/results/ihp-sg13g2/mvem/base/1_2_yosys.v $(FLOW_BUILD)/1_synth.v && \
	  cp $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/mvem/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt'

# The size at each stage count, for the choice of SOLVE_STAGES; the design keeps its own default.
# The three runs share the eight threads.
synth-size:
	@mkdir -p build/size
	@for stages in 1 2 3; do \
	  $(ORFS) WORK_HOME=$(CURDIR)/build/size FLOW_VARIANT=stages$$stages VERILOG_TOP_PARAMS="SOLVE_STAGES $$stages" \
	    NUM_CORES=2 clean_synth synth > build/size/stages$$stages.log 2>&1 & \
	done; wait
	python3 scripts/synth_size.py build/size | tee build/size/size.txt
	@if [ -d $(dir $(SCRATCH_SIZE)) ]; then cp build/size/size.txt $(SCRATCH_SIZE); fi

# LAYOUT STAGES
floorplan: synth
	@$(STAGE) 2_1_floorplan --section flow/config.mk:FLOORPLAN --input $(FLOW_BUILD)/1_synth.odb flow/floorplan.tcl $(COMMON) \
	  --output $(FLOW_BUILD)/2_1_floorplan.odb -- $(OPENROAD) flow/floorplan.tcl

pins: floorplan
	@$(STAGE) 2_2_pins --section flow/config.mk:PINS --input $(FLOW_BUILD)/2_1_floorplan.odb flow/pins.tcl $(COMMON) \
	  --output $(FLOW_BUILD)/2_2_pins.odb -- $(OPENROAD) flow/pins.tcl

scan: pins
	@$(STAGE) 2_3_scan --section flow/config.mk:SCAN --input $(FLOW_BUILD)/2_2_pins.odb flow/scan.tcl $(COMMON) \
	  --output $(FLOW_BUILD)/2_3_scan.odb -- $(OPENROAD) flow/scan.tcl

grid: scan
	@$(STAGE) 2_4_grid --section flow/config.mk:GRID --input $(FLOW_BUILD)/2_3_scan.odb flow/grid.tcl $(COMMON) \
	  --output $(FLOW_BUILD)/2_4_grid.odb -- $(OPENROAD) flow/grid.tcl

global_place: grid
	@$(STAGE) 3_1_global_place --section flow/config.mk:PLACEMENT --input $(FLOW_BUILD)/2_4_grid.odb flow/global_place.tcl flow/stitch.tcl $(COMMON) \
	  --output $(FLOW_BUILD)/3_1_global_place.odb -- $(OPENROAD) flow/global_place.tcl

detail_place: global_place
	@$(STAGE) 3_2_detail_place --section flow/config.mk:PLACEMENT --input $(FLOW_BUILD)/3_1_global_place.odb flow/detail_place.tcl $(COMMON) \
	  --output $(FLOW_BUILD)/3_2_detail_place.odb -- $(OPENROAD) flow/detail_place.tcl

repair: detail_place
	@$(STAGE) 3_3_repair --section flow/config.mk:REPAIR --input $(FLOW_BUILD)/3_2_detail_place.odb flow/repair.tcl $(COMMON) \
	  --output $(FLOW_BUILD)/3_3_repair.odb -- $(OPENROAD) flow/repair.tcl

place: repair
	@$(STAGE) 3_4_report --input $(FLOW_BUILD)/3_3_repair.odb flow/report.tcl $(COMMON) -- \
	  env REPORT_STAGE=3_3_repair $(OPENROAD) flow/report.tcl

# CHECKS
PLACED = $(FLOW_BUILD)/3_2_detail_place.odb

check-floorplan: detail_place
	CHECK_DB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fault: detail_place
	bash scripts/check_floorplan_fault.sh $(PLACED)

check-flow-fault: grid
	bash scripts/flow_faults.sh

early: detail_place
	signoff run signoff/mvem.toml --early $(PLACED) --out build/signoff-early

sources:
	signoff run signoff/mvem.toml --only lock,design,bench,mutants --out build/signoff-ci

# Every step runs even after one fails, so that a run shows all that is broken.
CI_STEPS = sources detail_place check-flow-fault check-floorplan check-floorplan-fault early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The clock tree, routing and sign-off stages are not written yet, so this runs what exists.
signoff: place
	signoff run signoff/mvem.toml --out build/signoff-full

clean:
	rm -rf $(FLOW_BUILD) build/size build/signoff-*

# Any script in the flow's environment, for inspection: make tcl SCRIPT=path
tcl:
	$(OPENROAD) $(SCRIPT)
