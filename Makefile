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
COMMON = flow/common.tcl flow/checks.tcl $(CONSTRAINTS) --section flow/config.mk:DESIGN,MACROS,CORNERS

.PHONY: tcl all synth floorplan pins scan grid check-sources check-sources-fault global_place detail_place repair place early check-floorplan \
  check-floorplan-fault check-flow-fault sources synth-size ci signoff signoff-run check-power-final check-power-final-fault clean cts shift_hold diodes global_route detail_route \
  eco_extract eco_shift eco eco_second_extract eco_second eco_hold_extract eco_hold close_extract close \
  skew_extract skew close_hold_extract close_hold close_shift_extract close_shift finish views gds layout handoff check-views check-views-fault pin-order pin-order-fault \
  unit-picture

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
	@$(STAGE) 3_1_global_place --section flow/config.mk:PLACEMENT --input $(FLOW_BUILD)/2_4_grid.odb flow/global_place.tcl flow/stitch.tcl flow/units.tcl flow/pin_registers.tcl $(COMMON) \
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

SHIFT_SDC = $(CURDIR)/constraints/mvem_shift.sdc
CLOCKED = flow/clocked.tcl $(COMMON) --section flow/config.mk:CTS

cts: repair
	@$(STAGE) 4_1_cts --section flow/config.mk:CTS,REPAIR,PLACEMENT --input $(FLOW_BUILD)/3_3_repair.odb flow/cts.tcl \
	  $(CLOCKED) --output $(FLOW_BUILD)/4_1_cts.odb -- $(OPENROAD) flow/cts.tcl

shift_hold: cts
	@$(STAGE) 4_2_shift_hold --section flow/config.mk:CTS,REPAIR,PLACEMENT --input $(FLOW_BUILD)/4_1_cts.odb \
	  flow/shift_hold.tcl $(CLOCKED) --output $(FLOW_BUILD)/4_2_shift_hold.odb -- \
	  env MODE_SDC=$(SHIFT_SDC) $(OPENROAD) flow/shift_hold.tcl

# A diode beside every SRAM input and every gate that an SRAM output drives.
diodes: shift_hold
	@$(STAGE) 4_3_diodes --section 'flow/config.mk:FLOORPLAN,PLACEMENT,GLOBAL ROUTE' --input $(FLOW_BUILD)/4_2_shift_hold.odb \
	  flow/diodes.tcl flow/routing.tcl $(CLOCKED) --output $(FLOW_BUILD)/4_3_diodes.odb -- $(OPENROAD) flow/diodes.tcl

global_route: diodes
	@$(STAGE) 5_1_global_route --section 'flow/config.mk:GLOBAL ROUTE,REPAIR,PLACEMENT' --input $(FLOW_BUILD)/4_3_diodes.odb \
	  flow/global_route.tcl $(CLOCKED) --output $(FLOW_BUILD)/5_1_global_route.odb -- $(OPENROAD) flow/global_route.tcl

detail_route: global_route
	@$(STAGE) 5_2_detail_route --section 'flow/config.mk:GLOBAL ROUTE,DETAILED ROUTE,PLACEMENT' \
	  --input $(FLOW_BUILD)/5_1_global_route.odb flow/detail_route.tcl flow/routing.tcl flow/antenna.tcl $(CLOCKED) \
	  --output $(FLOW_BUILD)/5_2_detail_route.odb -- $(OPENROAD) flow/detail_route.tcl

# The ECO extracts in a session that saves no database, repairs shift hold and then func on the routed block,
# and routes only the nets that the repairs changed.
ECO_SPEF = $(foreach corner,$(CORNERS),$(FLOW_BUILD)/5_3_eco_$(corner).spef)

eco_extract: detail_route
	@$(STAGE) 5_3_eco_extract --section flow/config.mk:ECO --input $(FLOW_BUILD)/5_2_detail_route.odb flow/eco_extract.tcl \
	  $(COMMON) --output $(ECO_SPEF) -- env ECO_INPUT=5_2_detail_route ECO_EXTRACT=5_3_eco $(OPENROAD) flow/eco_extract.tcl

eco_shift: eco_extract
	@$(STAGE) 5_3_eco_shift --section 'flow/config.mk:CTS,REPAIR,PLACEMENT,ECO' \
	  --input $(FLOW_BUILD)/5_2_detail_route.odb $(ECO_SPEF) flow/eco_shift.tcl flow/routing.tcl $(CLOCKED) \
	  --output $(FLOW_BUILD)/5_3_eco_shift.odb -- env MODE_SDC=$(SHIFT_SDC) $(OPENROAD) flow/eco_shift.tcl

eco: eco_shift
	@$(STAGE) 5_3_eco --section 'flow/config.mk:CTS,REPAIR,PLACEMENT,GLOBAL ROUTE,DETAILED ROUTE,ECO' \
	  --input $(FLOW_BUILD)/5_3_eco_shift.odb $(ECO_SPEF) flow/eco.tcl flow/eco_repair.tcl flow/routing.tcl $(CLOCKED) \
	  --output $(FLOW_BUILD)/5_3_eco.odb -- env ECO_INPUT=5_3_eco_shift ECO_STAGE=5_3_eco ECO_EXTRACT=5_3_eco \
	  $(OPENROAD) flow/eco.tcl

# The first func repair times the nets that it and the shift stage changed on placement estimates. In run tenth-pass
# a buffer that the shift stage added drove 311 fF of routed wire and held the worst setup path, so a second pass
# repairs again on the extraction of the first pass's wires.
ECO_SECOND_SPEF = $(foreach corner,$(CORNERS),$(FLOW_BUILD)/5_4_eco_$(corner).spef)

eco_second_extract: eco
	@$(STAGE) 5_4_eco_extract --section flow/config.mk:ECO --input $(FLOW_BUILD)/5_3_eco.odb flow/eco_extract.tcl \
	  $(COMMON) --output $(ECO_SECOND_SPEF) -- env ECO_INPUT=5_3_eco ECO_EXTRACT=5_4_eco $(OPENROAD) flow/eco_extract.tcl

eco_second: eco_second_extract
	@$(STAGE) 5_4_eco --section 'flow/config.mk:CTS,REPAIR,PLACEMENT,GLOBAL ROUTE,DETAILED ROUTE,ECO' \
	  --input $(FLOW_BUILD)/5_3_eco.odb $(ECO_SECOND_SPEF) flow/eco.tcl flow/eco_repair.tcl flow/routing.tcl $(CLOCKED) \
	  --output $(FLOW_BUILD)/5_4_eco.odb -- env ECO_INPUT=5_3_eco ECO_STAGE=5_4_eco ECO_EXTRACT=5_4_eco \
	  $(OPENROAD) flow/eco.tcl

# The port budgets count from a register that the constraints pick over the corners loaded, while sign-off loads
# one corner at a time. Shift hold is therefore repaired once more after the func passes, at the fast corner alone.
ECO_HOLD_SPEF = $(foreach corner,$(CORNERS),$(FLOW_BUILD)/5_5_eco_$(corner).spef)

eco_hold_extract: eco_second
	@$(STAGE) 5_5_eco_extract --section flow/config.mk:ECO --input $(FLOW_BUILD)/5_4_eco.odb flow/eco_extract.tcl \
	  $(COMMON) --output $(ECO_HOLD_SPEF) -- env ECO_INPUT=5_4_eco ECO_EXTRACT=5_5_eco $(OPENROAD) flow/eco_extract.tcl

eco_hold: eco_hold_extract
	@$(STAGE) 5_5_eco_hold --section 'flow/config.mk:CTS,REPAIR,PLACEMENT,GLOBAL ROUTE,DETAILED ROUTE,ECO' \
	  --input $(FLOW_BUILD)/5_4_eco.odb $(ECO_HOLD_SPEF) flow/eco_hold.tcl flow/closing.tcl flow/skew.tcl flow/eco_repair.tcl \
	  flow/routing.tcl $(CLOCKED) --output $(FLOW_BUILD)/5_5_eco_hold.odb -- env ECO_INPUT=5_4_eco ECO_STAGE=5_5_eco_hold \
	  ECO_EXTRACT=5_5_eco CORNERS=fast MODE_SDC=$(SHIFT_SDC) $(OPENROAD) flow/eco_hold.tcl

# CLOSURE
# Further passes on the extraction of the routed ECO. The first repairs routed loads, shares the tie cells and
# splits tree buffers over the fanout limit. The second delays the leaves of the endpoints that still miss and
# repairs setup and hold. Func hold and then shift hold are repaired once more on the extraction of the result.
CLOSE_SPEF = $(foreach corner,$(CORNERS),$(FLOW_BUILD)/5_6_eco_$(corner).spef)
SKEW_SPEF = $(foreach corner,$(CORNERS),$(FLOW_BUILD)/5_7_eco_$(corner).spef)
CLOSE_HOLD_SPEF = $(foreach corner,$(CORNERS),$(FLOW_BUILD)/5_8_eco_$(corner).spef)
CLOSE_SHIFT_SPEF = $(foreach corner,$(CORNERS),$(FLOW_BUILD)/5_9_eco_$(corner).spef)
CLOSE_SECTIONS = 'flow/config.mk:CTS,REPAIR,PLACEMENT,GLOBAL ROUTE,DETAILED ROUTE,ECO,CLOSURE'

close_extract: eco_hold
	@$(STAGE) 5_6_eco_extract --section flow/config.mk:ECO --input $(FLOW_BUILD)/5_5_eco_hold.odb flow/eco_extract.tcl \
	  $(COMMON) --output $(CLOSE_SPEF) -- env ECO_INPUT=5_5_eco_hold ECO_EXTRACT=5_6_eco $(OPENROAD) flow/eco_extract.tcl

close: close_extract
	@$(STAGE) 5_6_close --section $(CLOSE_SECTIONS) --input $(FLOW_BUILD)/5_5_eco_hold.odb $(CLOSE_SPEF) flow/eco_close.tcl \
	  flow/closing.tcl flow/eco_repair.tcl flow/routing.tcl $(CLOCKED) --output $(FLOW_BUILD)/5_6_close.odb -- env ECO_INPUT=5_5_eco_hold \
	  ECO_STAGE=5_6_close ECO_EXTRACT=5_6_eco $(OPENROAD) flow/eco_close.tcl

skew_extract: close
	@$(STAGE) 5_7_eco_extract --section flow/config.mk:ECO --input $(FLOW_BUILD)/5_6_close.odb flow/eco_extract.tcl \
	  $(COMMON) --output $(SKEW_SPEF) -- env ECO_INPUT=5_6_close ECO_EXTRACT=5_7_eco $(OPENROAD) flow/eco_extract.tcl

skew: skew_extract
	@$(STAGE) 5_7_skew --section $(CLOSE_SECTIONS) --input $(FLOW_BUILD)/5_6_close.odb $(SKEW_SPEF) flow/eco_skew.tcl \
	  flow/closing.tcl flow/skew.tcl flow/eco_repair.tcl flow/routing.tcl $(CLOCKED) --output $(FLOW_BUILD)/5_7_skew.odb -- env ECO_INPUT=5_6_close \
	  ECO_STAGE=5_7_skew ECO_EXTRACT=5_7_eco $(OPENROAD) flow/eco_skew.tcl

close_hold_extract: skew
	@$(STAGE) 5_8_eco_extract --section flow/config.mk:ECO --input $(FLOW_BUILD)/5_7_skew.odb flow/eco_extract.tcl \
	  $(COMMON) --output $(CLOSE_HOLD_SPEF) -- env ECO_INPUT=5_7_skew ECO_EXTRACT=5_8_eco $(OPENROAD) flow/eco_extract.tcl

close_hold: close_hold_extract
	@$(STAGE) 5_8_close_hold --section $(CLOSE_SECTIONS) --input $(FLOW_BUILD)/5_7_skew.odb $(CLOSE_HOLD_SPEF) \
	  flow/eco_hold.tcl flow/closing.tcl flow/skew.tcl flow/eco_repair.tcl flow/routing.tcl $(CLOCKED) --output $(FLOW_BUILD)/5_8_close_hold.odb -- \
	  env ECO_INPUT=5_7_skew ECO_STAGE=5_8_close_hold ECO_EXTRACT=5_8_eco $(OPENROAD) flow/eco_hold.tcl

close_shift_extract: close_hold
	@$(STAGE) 5_9_eco_extract --section flow/config.mk:ECO --input $(FLOW_BUILD)/5_8_close_hold.odb flow/eco_extract.tcl \
	  $(COMMON) --output $(CLOSE_SHIFT_SPEF) -- env ECO_INPUT=5_8_close_hold ECO_EXTRACT=5_9_eco $(OPENROAD) \
	  flow/eco_extract.tcl

close_shift: close_shift_extract
	@$(STAGE) 5_9_close_shift --section $(CLOSE_SECTIONS) --input $(FLOW_BUILD)/5_8_close_hold.odb $(CLOSE_SHIFT_SPEF) \
	  flow/eco_hold.tcl flow/closing.tcl flow/skew.tcl flow/eco_repair.tcl flow/routing.tcl $(CLOCKED) --output $(FLOW_BUILD)/5_9_close_shift.odb -- \
	  env ECO_INPUT=5_8_close_hold ECO_STAGE=5_9_close_shift ECO_EXTRACT=5_9_eco CORNERS=fast MODE_SDC=$(SHIFT_SDC) \
	  $(OPENROAD) flow/eco_hold.tcl

FINAL = $(addprefix $(FLOW_BUILD)/6_final,.odb .v _pg.v .def $(foreach corner,$(VIEW_CORNERS),_$(corner).spef))

finish: close_shift
	@$(STAGE) 6_1_finish --section 'flow/config.mk:DETAILED ROUTE,VIEWS' --input $(FLOW_BUILD)/5_9_close_shift.odb flow/finish.tcl \
	  $(CLOCKED) --output $(FINAL) -- $(OPENROAD) flow/finish.tcl

# One session for the abstract, one for each corner's timing view and one for each mode's constraints.
VIEWS = $(FLOW_BUILD)/6_final.lef $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/6_final_$(corner).lib) \
  $(FLOW_BUILD)/6_final_func.sdc $(FLOW_BUILD)/6_final_shift.sdc

views: finish
	@$(STAGE) 6_2_views --section flow/config.mk:VIEWS --input $(FINAL) flow/views.tcl flow/abstract.tcl $(COMMON) \
	  --output $(VIEWS) -- bash -c '$(OPENROAD) flow/abstract.tcl && \
	  for corner in $(VIEW_CORNERS); do env CORNERS=$$corner VIEW=lib $(OPENROAD) flow/views.tcl || exit 1; done && \
	  env CORNERS=slow VIEW=sdc $(OPENROAD) flow/views.tcl && \
	  env CORNERS=slow VIEW=sdc MODE_SDC=$(SHIFT_SDC) $(OPENROAD) flow/views.tcl'

# The .lyt names its LEFs relative to the DEF's folder, so both are given by their real paths. The kit's SRAM
# layouts hold empty BITKIT cells, which the stream-out would otherwise report as missing layouts.
comma = ,
empty =
space = $(empty) $(empty)
PNG_LEFS = $(subst $(space),$(comma),$(strip $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)))

gds: finish
	@$(STAGE) 6_3_gds --input $(FLOW_BUILD)/6_final.def scripts/layout_png.py --var GDS_FILES \
	  --output $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.png -- bash -c 'set -o pipefail && \
	  build=$$(realpath $(FLOW_BUILD)) && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $$build/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $$build \
	    --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  GDS_ALLOW_EMPTY="RM_IHPSG13_1P_BITKIT_.*" klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$$build/6_final.def -rd in_files="$(GDS_FILES)" \
	    -rd seal_file= -rd out_file=$$build/6_final.gds -rd tech_file=$$build/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $$build/logs/6_3_stream.log && \
	  ! grep -E "^\[ERROR\]|Warning.*(not found|unknown)" $$build/logs/6_3_stream.log && \
	  klayout -zz -r scripts/layout_png.py -rd def_file=$$build/6_final.def \
	    -rd lefs=$(PNG_LEFS) -rd out=$$build/6_final.png'

layout: gds views

# HAND-OFF
# The views of the final database under the names the chip takes them by. The netlist is the scan-inserted one.
HANDOFF = build/handoff

handoff: layout
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(FLOW_BUILD)/6_final.lef $(HANDOFF)/$(DESIGN_NAME).lef
	cp $(FLOW_BUILD)/6_final.v $(HANDOFF)/$(DESIGN_NAME).v
	for corner in $(VIEW_CORNERS); do \
	  cp $(FLOW_BUILD)/6_final_$$corner.lib $(HANDOFF)/$(DESIGN_NAME)_$$corner.lib && \
	  cp $(FLOW_BUILD)/6_final_$$corner.spef $(HANDOFF)/$(DESIGN_NAME)_$$corner.spef || exit 1; \
	done
	for mode in func shift; do cp $(FLOW_BUILD)/6_final_$$mode.sdc $(HANDOFF)/$(DESIGN_NAME)_$$mode.sdc || exit 1; done

# Each view read back by the tool that takes it, against the database that it came from.
check-views:
	bash scripts/check_views.sh $(HANDOFF) $(ROUTED_DB)

check-views-fault:
	bash scripts/check_views_fault.sh $(HANDOFF) $(ROUTED_DB)

# PIN ORDER
# Written from the final database and held to the interface's port table and each interface's edge.
PIN_DB ?= $(FLOW_BUILD)/6_final.odb
PIN_SOURCE ?= the final database

pin-order:
	CHECK_DB=$(PIN_DB) PIN_ORDER=doc/pin_order.csv INTERFACE=doc/interface.rst PIN_SOURCE="$(PIN_SOURCE)" \
	  $(OPENROAD) scripts/pin_order.tcl

pin-order-fault:
	bash scripts/pin_order_fault.sh $(PIN_DB)

# Cells coloured by unit with the macros outlined, from any placed database: make unit-picture UNIT_DB=... UNIT_PNG=...
UNIT_DB ?= $(FLOW_BUILD)/3_3_repair.odb
UNIT_PNG ?= $(UNIT_DB:.odb=_units.png)

unit-picture:
	UNIT_DB=$(UNIT_DB) UNIT_CELLS=$(UNIT_PNG:.png=.txt) $(OPENROAD) scripts/unit_cells.tcl
	python3 scripts/unit_png.py $(UNIT_PNG:.png=.txt) $(UNIT_PNG)

# CHECKS
PLACED = $(FLOW_BUILD)/3_2_detail_place.odb

check-floorplan: detail_place
	CHECK_DB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fault: detail_place
	bash scripts/check_floorplan_fault.sh $(PLACED)

check-flow-fault: grid
	bash scripts/flow_faults.sh

# The IR sources of the sign-off configuration against the taps that the grid stage placed.
check-sources: grid
	python3 scripts/check_sources.py $(FLOW_BUILD)/taps.txt signoff/mvem.toml

# A configuration whose first VDD source is moved by one micron must fail.
check-sources-fault: grid
	@copy=$$(mktemp --suffix=.toml) && \
	  python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    open(sys.argv[2], "w").write(re.sub(r"(sources.VDD = \[\[\"TopMetal1\", )([0-9.]+)", \
	    lambda m: m.group(1) + format(float(m.group(2)) + 1, ".2f"), text, count=1))' signoff/mvem.toml $$copy && \
	  if python3 scripts/check_sources.py $(FLOW_BUILD)/taps.txt $$copy; then \
	    echo "check_sources missed a moved source"; rm -f $$copy; exit 1; \
	  else echo "check_sources caught a moved source"; rm -f $$copy; fi

early: detail_place
	signoff run signoff/mvem.toml --early $(PLACED) --out build/signoff-early

sources:
	signoff run signoff/mvem.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci

# Every step runs even after one fails, so that a run shows all that is broken. The steps run in three lanes
# side by side (scripts/ci_steps.sh).
ci:
	bash scripts/ci_steps.sh

# SIGN-OFF
# The whole block from a clean checkout to GDS and views, the sign-off command, and the project's own checks on
# the final database. Every step runs even after one fails, so that a run lists every miss.
SIGNOFF_OUT = build/signoff-full
SIGNOFF_STEPS = check-sources signoff-run check-assertions check-xprop check-scan check-clock-tree check-reset-paths \
  check-utilisation check-power-final check-power-final-fault check-antenna handoff check-views

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
signoff-run: layout
	signoff run signoff/mvem.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

check-power-final:
	bash scripts/check_power.sh $(ROUTED_DB) $(SIGNOFF_OUT)/ir $(SIGNOFF_OUT)/em_excerpt.rst

# The power check's damaged copies, made from the whole sign-off run's files.
check-power-final-fault:
	bash scripts/check_power_fault.sh $(ROUTED_DB) $(SIGNOFF_OUT)/ir

signoff: layout
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step SCAN_DB=$(ROUTED_DB) UTILISATION_DB=$(ROUTED_DB) TREE_DB=$(ROUTED_DB); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(FLOW_BUILD) build/size build/signoff-*

# Any script in the flow's environment, for inspection: make tcl SCRIPT=path
tcl:
	$(OPENROAD) $(SCRIPT)

# OWN CHECKS
# Each check takes its database from a variable, so that it can judge a copy or a later stage too.
SCAN_DB ?= $(FLOW_BUILD)/3_3_repair.odb
UTILISATION_DB ?= $(FLOW_BUILD)/3_3_repair.odb
TREE_DB ?= $(FLOW_BUILD)/4_1_cts.odb
ROUTED_DB ?= $(FLOW_BUILD)/6_final.odb
POWER_OUT = build/signoff-power

.PHONY: check-scan check-scan-fault check-xprop check-xprop-fault check-clock-tree check-clock-tree-fault \
  check-power check-power-fault em-ir-report check-utilisation check-utilisation-fault check-assertions check-assertions-fault \
  check-reset-paths check-clock-slew check-clock-slew-fault check-opens check-opens-fault check-solve-product \
  check-solve-product-fault check-antenna check-antenna-fault

check-scan:
	bash scripts/check_scan.sh $(SCAN_DB)

check-scan-fault:
	bash scripts/check_scan_fault.sh $(SCAN_DB)

check-xprop:
	bash scripts/check_xprop.sh

check-xprop-fault:
	bash scripts/check_xprop_fault.sh

check-clock-tree:
	@mkdir -p build/checks
	CHECK_DB=$(TREE_DB) CLOCK_SPEF=$(wildcard $(TREE_DB:.odb=_slow.spef)) CLOCK_SINKS=build/checks/clock_sinks.csv \
	  $(OPENROAD) scripts/check_clock_tree.tcl

# The database before the tree stands for one without it.
check-clock-tree-fault:
	bash scripts/check_clock_tree_fault.sh $(FLOW_BUILD)/3_3_repair.odb $(wildcard $(TREE_DB))

# Clock pin slew at each corner on the tree's placement estimate; only the typical corner has a limit.
check-clock-slew:
	@failed=0; for corner in slow typical fast; do \
	  CHECK_DB=$(TREE_DB) CLOCK_CORNER=$$corner $(OPENROAD) scripts/check_clock_slew.tcl | grep -v '^\['; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; [ $$failed -eq 0 ]

# The database before the tree drives every sink of a clock from one net, which must fail.
check-clock-slew-fault:
	@CHECK_DB=$(FLOW_BUILD)/3_3_repair.odb $(OPENROAD) scripts/check_clock_slew.tcl | grep -v '^\['; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "check_clock_slew missed a block without a tree"; exit 1; fi; \
	echo "check_clock_slew caught a block without a tree"

# Every pin of each routed net must be reached through its own wire, as at the end of each routing stage.
check-opens:
	CHECK_DB=$(ROUTED_DB) $(OPENROAD) scripts/check_opens.tcl

# A copy with the longest run of a clock trunk taken out must fail.
check-opens-fault:
	bash scripts/check_opens_fault.sh $(ROUTED_DB)

# signoff's own verdict on drop is left to the sign-off run; here its files are judged per layer.
check-power:
	signoff run signoff/mvem.toml --only power,ir --out $(POWER_OUT) || echo "signoff power,ir did not pass"
	bash scripts/check_power.sh $(ROUTED_DB) $(POWER_OUT)/ir $(POWER_OUT)/em_excerpt.rst

check-power-fault:
	bash scripts/check_power_fault.sh $(ROUTED_DB) $(POWER_OUT)/ir

# The tables for the chip's grid from the whole sign-off run. They are written whether or not the grid meets its
# limits, and only a run that could not judge fails.
EM_IR_SOURCE ?= the whole sign-off run's IR files on the final database

em-ir-report:
	@POWER_FIGURES=$(SIGNOFF_OUT)/report.json POWER_SOURCE="$(EM_IR_SOURCE)" \
	  POWER_TITLE="Cubeb-MVEM electromigration and static drop" \
	  bash scripts/check_power.sh $(ROUTED_DB) $(SIGNOFF_OUT)/ir doc/em_ir_report.rst; \
	  status=$$?; [ $$status -le 1 ]

# The kit's antenna rule on the final GDS, with the SRAMs' own wires and gates, which check_antennas does not see.
ANTENNA_GDS ?= $(FLOW_BUILD)/6_final.gds

check-antenna:
	ANTENNA_THREADS=$(NUM_CORES) bash scripts/check_antenna.sh $(ANTENNA_GDS) $(DESIGN_NAME) build/checks/antenna

check-antenna-fault:
	bash scripts/check_antenna_fault.sh

check-utilisation:
	CHECK_DB=$(UTILISATION_DB) $(OPENROAD) scripts/check_utilisation.tcl

check-utilisation-fault:
	bash scripts/check_utilisation_fault.sh $(UTILISATION_DB)

check-assertions:
	bash scripts/check_assertions.sh

check-assertions-fault:
	bash scripts/check_assertions_fault.sh

# The solve stages' shared multiplier, its compressor tree and final add against x * y for every operand pair.
check-solve-product:
	bash scripts/check_solve_product.sh

check-solve-product-fault:
	bash scripts/check_solve_product_fault.sh

# Clear-arc paths from the core reset copies to the SRAM and clock gate enables and the ready and valid outputs,
# on the routed block's parasitics.
RESET_DB ?= $(FLOW_BUILD)/6_final.odb

check-reset-paths:
	CHECK_DB=$(RESET_DB) $(if $(wildcard $(RESET_DB:.odb=_slow.spef)),CHECK_SPEF_PREFIX=$(RESET_DB:.odb=)) \
	  $(OPENROAD) scripts/check_reset_paths.tcl
