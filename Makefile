# Lohja-DEMOD build

include flow/config.mk

FLOW := build/flow
# release 1.2's build folder, named here since the hand-off's settings read it
ECO1 := build/eco1
THREADS := 4
OPENROAD := openroad -no_init -exit -threads $(THREADS)
# Detailed routing runs on more threads. Both counts are fixed, since a run repeats exactly
# only at the same count.
ROUTE_THREADS := 8
ROUTER := openroad -no_init -exit -threads $(ROUTE_THREADS)
STAGE := python3 flow/stage.py
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(THREADS)
ORFS_RESULTS := $(WORK_HOME)/results/sky130hd/lohja_demod/base

SDC := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
VIEWS := $(foreach master,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8, \
           $(FLOW)/views/$(master).lef $(FLOW)/views/$(master)_TT_1p8V_25C.lib)
LOAD := flow/load.tcl $(VIEWS)
TIMED := $(LOAD) $(SDC)
SYNTH_SETTINGS := DESIGN_NAME SYNTH_HDL_FRONTEND LIB_FILES ADDITIONAL_LEFS ADDITIONAL_LIBS \
    ABC_CLOCK_PERIOD_IN_PS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ABC_AREA ADDER_MAP_FILE \
    SYNTH_ARGS SYNTH_MEMORY_MAX_BITS
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_SITES CORE_ROWS KEEPOUT_FRACTION MACRO_SPACING MACRO_HALO \
    ROW_MIN_WIDTH FENCE_WIDTH FENCE_DENSITY TAP_CELL TAP_DISTANCE
PDN_SETTINGS := MACRO_HALO PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET5_WIDTH PDN_MET5_PITCH
PLACE_SETTINGS := PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
REPORT_SETTINGS := $(PLACE_SETTINGS) GRT_ADJUSTMENTS

.PHONY: synth floorplan pdn scan_replace place_global scan_stitch place_repair place_detail place \
        route_global route_detail fill eco_func eco close final gds handoff \
        place_reports power cts ci-flow check-floorplan test-flow bench signoff clean-flow model-test unit-test \
        four-state early ci

# synthesis. The flow's clean_synth and synth run as two calls, since under a parent's -j its
# make would run them side by side and the clean could delete the clock period file that the
# synthesis reads.
synth:
	@mkdir -p $(FLOW)/reports
	python3 flow/macro_views.py $(PDK_ROOT) $(FLOW)/views
	@$(STAGE) synth --output $(FLOW)/synth.v \
	    --inputs $(RTL_FILES) flow/macro_views.py flow/synth_report.tcl $(VIEWS) \
	    --settings $(SYNTH_SETTINGS) -- \
	    sh -c '$(ORFS) clean_synth && $(ORFS) synth && cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW)/synth.v && \
	           env NETLIST=$(FLOW)/synth.v $(OPENROAD) flow/synth_report.tcl'

# floorplan and power grid
floorplan: synth
	@$(STAGE) floorplan --output $(FLOW)/floorplan.odb \
	    --inputs $(FLOW)/synth.v flow/floorplan.tcl $(LOAD) --settings $(FLOORPLAN_SETTINGS) -- \
	    env NETLIST=$(FLOW)/synth.v OUTPUT_DB=$(FLOW)/floorplan.odb $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn --output $(FLOW)/pdn.odb \
	    --inputs $(FLOW)/floorplan.odb flow/pdn.tcl $(LOAD) --settings $(PDN_SETTINGS) -- \
	    env INPUT_DB=$(FLOW)/floorplan.odb OUTPUT_DB=$(FLOW)/pdn.odb $(OPENROAD) flow/pdn.tcl

# Scan replacement comes here, after the grid. Without flow/scan_replace.tcl the database
# passes on unchanged.
scan_replace: pdn
	@if [ -f flow/scan_replace.tcl ]; then \
	    $(STAGE) scan_replace --output $(FLOW)/scan_replaced.odb \
	        --inputs $(FLOW)/pdn.odb flow/scan_replace.tcl $(LOAD) -- \
	        env INPUT_DB=$(FLOW)/pdn.odb OUTPUT_DB=$(FLOW)/scan_replaced.odb \
	        $(OPENROAD) flow/scan_replace.tcl; \
	else \
	    echo "stage scan_replace: flow/scan_replace.tcl not present, pdn.odb passed on unchanged"; \
	    cp $(FLOW)/pdn.odb $(FLOW)/scan_replaced.odb; \
	fi

# placement
place_global: scan_replace
	@$(STAGE) place_global --output $(FLOW)/global_place.odb \
	    --inputs $(FLOW)/scan_replaced.odb flow/place.tcl $(TIMED) --settings $(PLACE_SETTINGS) -- \
	    env PLACE_STEP=global INPUT_DB=$(FLOW)/scan_replaced.odb OUTPUT_DB=$(FLOW)/global_place.odb \
	    $(OPENROAD) flow/place.tcl

# Scan stitching comes here, after global placement. Without flow/scan_stitch.tcl the
# database passes on unchanged.
scan_stitch: place_global
	@if [ -f flow/scan_stitch.tcl ]; then \
	    $(STAGE) scan_stitch --output $(FLOW)/stitched.odb \
	        --inputs $(FLOW)/global_place.odb flow/scan_stitch.tcl $(LOAD) -- \
	        env INPUT_DB=$(FLOW)/global_place.odb OUTPUT_DB=$(FLOW)/stitched.odb \
	        $(OPENROAD) flow/scan_stitch.tcl; \
	else \
	    echo "stage scan_stitch: flow/scan_stitch.tcl not present, global_place.odb passed on unchanged"; \
	    cp $(FLOW)/global_place.odb $(FLOW)/stitched.odb; \
	fi

place_repair: scan_stitch
	@$(STAGE) place_repair --output $(FLOW)/repair.odb \
	    --inputs $(FLOW)/stitched.odb flow/place.tcl $(TIMED) --settings $(PLACE_SETTINGS) -- \
	    env PLACE_STEP=repair INPUT_DB=$(FLOW)/stitched.odb OUTPUT_DB=$(FLOW)/repair.odb \
	    $(OPENROAD) flow/place.tcl

place_detail: place_repair
	@$(STAGE) place_detail --output $(FLOW)/placed.odb \
	    --inputs $(FLOW)/repair.odb flow/place.tcl $(TIMED) --settings $(PLACE_SETTINGS) -- \
	    env PLACE_STEP=detail INPUT_DB=$(FLOW)/repair.odb OUTPUT_DB=$(FLOW)/placed.odb \
	    $(OPENROAD) flow/place.tcl

place: place_detail place_reports

place_reports: place_detail
	@for mode in func shift; do \
	    $(STAGE) report_$$mode --output $(FLOW)/reports/placed_$$mode.rpt \
	        --inputs $(FLOW)/placed.odb flow/report.tcl $(TIMED) --settings $(REPORT_SETTINGS) -- \
	        env MODE=$$mode INPUT_DB=$(FLOW)/placed.odb $(OPENROAD) flow/report.tcl || exit 1; \
	done
	@$(STAGE) layout_image --output $(FLOW)/reports/placed.png \
	    --inputs $(FLOW)/placed.odb flow/write_boxes.tcl flow/layout_image.py -- \
	    sh -c 'env INPUT_DB=$(FLOW)/placed.odb BOXES=$(FLOW)/placed.boxes $(OPENROAD) flow/write_boxes.tcl && \
	           $(PYTHON_EXE) flow/layout_image.py $(FLOW)/placed.boxes $(FLOW)/reports/placed.png'

# power and static drop at the typical corner, from the placed database
power: place_detail
	@$(STAGE) power --output $(FLOW)/reports/power.rpt \
	    --inputs $(FLOW)/placed.odb flow/power_report.tcl $(TIMED) -- \
	    env INPUT_DB=$(FLOW)/placed.odb $(OPENROAD) flow/power_report.tcl

# The trial clock tree comes here, after detailed placement.
cts: place_detail
	@if [ -f flow/cts.tcl ]; then \
	    $(STAGE) cts --output $(FLOW)/cts.odb \
	        --inputs $(FLOW)/placed.odb flow/cts.tcl $(TIMED) -- \
	        env INPUT_DB=$(FLOW)/placed.odb OUTPUT_DB=$(FLOW)/cts.odb $(OPENROAD) flow/cts.tcl; \
	else \
	    echo "stage cts: flow/cts.tcl not present, no clock tree built"; exit 1; \
	fi

# CI: the flow through global placement and scan stitching, held to its constraints and floorplan
ci-flow: scan_stitch
	@for mode in func shift; do \
	    env MODE=$$mode INPUT_DB=$(FLOW)/stitched.odb $(OPENROAD) flow/check_flow.tcl \
	        > $(FLOW)/logs/check_flow_$$mode.log 2>&1; \
	    status=$$?; grep "^check:" $(FLOW)/logs/check_flow_$$mode.log; \
	    if [ $$status -ne 0 ]; then \
	        echo "ci-flow: $$mode failed, see $(FLOW)/logs/check_flow_$$mode.log"; exit 1; \
	    fi; \
	done
	python3 scripts/check_floorplan.py --settings flow/config.mk \
	    --floorplan $(FLOW)/floorplan.odb --placed $(FLOW)/stitched.odb

check-floorplan:
	python3 scripts/check_floorplan.py --settings flow/config.mk \
	    --floorplan $(FLOW)/floorplan.odb --placed $(FLOW)/placed.odb

test-flow:
	python3 tests/flow/test_check_floorplan.py
	python3 tests/flow/test_gray_report.py
	python3 tests/flow/test_handoff_reports.py
	python3 tests/flow/test_release_notes.py

# model, unit and four-state tests
SIGNOFF_CONFIG := signoff/lohja_demod.toml

model-test:
	python3 tests/model/test_signal_format.py
	python3 tests/model/test_model.py
	python3 tests/model/test_cases.py
	python3 tests/model/test_status.py

unit-test:
	python3 tests/unit/lanes/run.py
	bash tests/unit/fft/run.sh
	python3 tests/unit/equalizer/run.py
	python3 tests/unit/viterbi/run.py
	bash tests/unit/control/run.sh

four-state:
	bash tests/four_state/run.sh

# the bench on the RTL, with coverage and mutants, by the sign-off command
BENCH_JOBS := 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(BENCH_JOBS)

# constraints and taps of the globally placed design, by the sign-off command
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/stitched.odb --out build/signoff/early -j 4

# The whole check of every landing. The benches of both releases run side by side on seven
# jobs each, and so do the flow to global placement and the synthesis of the patched copy.
ci: model-test unit-test four-state
	@$(MAKE) --no-print-directory -j 2 bench eco1-bench BENCH_JOBS=7
	@$(MAKE) --no-print-directory -j 2 early eco1-early
	@$(MAKE) --no-print-directory test-flow
	@echo "ci: every check passed"

# routing
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER GRT_ADJUSTMENTS GRT_CONGESTION_ITERATIONS \
    GRT_REPAIR_ITERATIONS \
    ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN

route_global: cts
	@$(STAGE) route_global --output $(FLOW)/route_global.odb \
	    --inputs $(FLOW)/cts.odb flow/route.tcl flow/repair.tcl $(TIMED) --settings $(ROUTE_SETTINGS) -- \
	    env ROUTE_STEP=global INPUT_DB=$(FLOW)/cts.odb OUTPUT_DB=$(FLOW)/route_global.odb \
	    $(OPENROAD) flow/route.tcl

route_detail: route_global
	@$(STAGE) route_detail --output $(FLOW)/routed.odb \
	    --inputs $(FLOW)/route_global.odb flow/route.tcl flow/repair.tcl $(TIMED) --settings $(ROUTE_SETTINGS) -- \
	    env ROUTE_STEP=detail INPUT_DB=$(FLOW)/route_global.odb OUTPUT_DB=$(FLOW)/routed.odb \
	    $(ROUTER) flow/route.tcl

fill: route_detail
	@$(STAGE) fill --output $(FLOW)/filled.odb \
	    --inputs $(FLOW)/routed.odb flow/route.tcl flow/repair.tcl $(TIMED) --settings $(ROUTE_SETTINGS) -- \
	    env ROUTE_STEP=fill INPUT_DB=$(FLOW)/routed.odb OUTPUT_DB=$(FLOW)/filled.odb \
	    $(OPENROAD) flow/route.tcl

# ECO fixes of the last violations on the filled database, first in func and then in shift.
# Each round extracts the routed wires in a session of its own and repairs in the next.
ECO_RUN = mkdir -p $(FLOW)/eco_$(1) && \
    env ECO_STEP=extract ECO_MODE=$(1) ECO_SPEF_DIR=$(FLOW)/eco_$(1) INPUT_DB=$(2) $(OPENROAD) flow/eco.tcl && \
    env ECO_STEP=repair ECO_MODE=$(1) ECO_SPEF_DIR=$(FLOW)/eco_$(1) INPUT_DB=$(2) OUTPUT_DB=$(3) $(ROUTER) flow/eco.tcl

eco_func: fill
	@$(STAGE) eco_func --output $(FLOW)/eco_func.odb \
	    --inputs $(FLOW)/filled.odb flow/eco.tcl flow/repair.tcl $(TIMED) --settings $(ROUTE_SETTINGS) -- \
	    sh -c '$(call ECO_RUN,func,$(FLOW)/filled.odb,$(FLOW)/eco_func.odb)'

eco: eco_func
	@$(STAGE) eco_shift --output $(FLOW)/eco.odb \
	    --inputs $(FLOW)/eco_func.odb flow/eco.tcl flow/repair.tcl $(TIMED) --settings $(ROUTE_SETTINGS) -- \
	    sh -c '$(call ECO_RUN,shift,$(FLOW)/eco_func.odb,$(FLOW)/eco.odb)'

# Closing of the antenna, slew and capacitance violations that the ECO rounds leave. Each round
# extracts the routed wires in a session of its own and mends in the next, with only the changed
# nets routed again. A round that finds nothing over a limit ends the stage, and the last round
# only measures. Round 2 mends what round 1's new wires brought, and round 3 what is left of
# that.
CLOSE_ROUNDS := 4

close: eco
	@$(STAGE) close --output $(FLOW)/closed.odb \
	    --inputs $(FLOW)/eco.odb flow/close.tcl flow/eco.tcl flow/repair.tcl $(TIMED) --settings $(ROUTE_SETTINGS) -- \
	    sh -c 'rm -rf $(FLOW)/close; input=$(FLOW)/eco.odb; \
	        for round in $$(seq 1 $(CLOSE_ROUNDS)); do \
	            work=$(FLOW)/close/round_$$round; mkdir -p $$work; \
	            env ECO_STEP=extract ECO_MODE=func ECO_SPEF_DIR=$$work INPUT_DB=$$input $(OPENROAD) flow/eco.tcl || exit 1; \
	            env CLOSE_ROUND=$$round CLOSE_ROUNDS=$(CLOSE_ROUNDS) CLOSE_DIR=$$work INPUT_DB=$$input \
	                OUTPUT_DB=$$work.odb $(ROUTER) flow/close.tcl || exit 1; \
	            [ -f $$work.odb ] || break; \
	            input=$$work.odb; \
	        done; cp $$input $(FLOW)/closed.odb'

# final database, DEF, netlists, abstract and GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
MACRO_GDS := $(foreach master,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8, \
           $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)

final: close
	@$(STAGE) final --output $(FLOW)/final.odb \
	    --inputs $(FLOW)/closed.odb flow/final.tcl $(LOAD) -- \
	    env INPUT_DB=$(FLOW)/closed.odb $(OPENROAD) flow/final.tcl

gds: final
	@$(STAGE) gds --output $(FLOW)/final.gds \
	    --inputs $(FLOW)/final.def $(VIEWS) -- \
	    sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	               --output $(FLOW)/klayout.lyt --reference-dir $(FLOW) \
	               --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	                           $(filter %.lef,$(VIEWS)) && \
	           klayout -zz -rd design_name=lohja_demod -rd in_def=$(FLOW)/final.def \
	               -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(MACRO_GDS)" -rd seal_file= \
	               -rd out_file=$(FLOW)/final.gds -rd tech_file=$(FLOW)/klayout.lyt -rd layer_map= \
	               -r $(FLOW_HOME)/util/def2stream.py'

# Hand-off views and reports for the top, from the final layout and the whole sign-off run's
# IR check. Every step runs, and the target fails where any of them failed. RELEASE=1.2, the
# default, hands off the ECO's layout, and RELEASE=1.1 the released one. flow/handoff.tcl reads
# build/flow and constraints/ of the folder that it runs in, so release 1.2 runs it in a folder of
# links to the ECO's layout and constraints.
RELEASE := 1.2
HANDOFF := build/handoff
ifeq ($(RELEASE),1.1)
HANDOFF_LAYOUT := $(FLOW)
HANDOFF_WORK := $(FLOW)/handoff
HANDOFF_ROOT := .
HANDOFF_SIGNOFF = $(SIGNOFF_OUT)
HANDOFF_BENCH :=
else
HANDOFF_LAYOUT := $(ECO1)
HANDOFF_WORK := $(ECO1)/handoff
HANDOFF_ROOT := $(ECO1)/root
HANDOFF_SIGNOFF = $(SIGNOFF_ECO1_OUT)
HANDOFF_BENCH := RTL=$(ECO1)/rtl TB=$(ECO1)/tb
endif
HANDOFF_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
HANDOFF_RUN = (cd $(HANDOFF_ROOT) && env HANDOFF_STEP=$(1) $(2) $(OPENROAD) $(CURDIR)/flow/handoff.tcl) \
    > $(HANDOFF_WORK)/$(3).log 2>&1

handoff: gds $(if $(filter 1.1,$(RELEASE)),,eco1-gds)
	@case "$(HANDOFF_WORK) $(HANDOFF_LAYOUT)" in build/?*\ build/?*) ;; \
	    *) echo "handoff: work folder '$(HANDOFF_WORK)' or layout '$(HANDOFF_LAYOUT)' is not inside build/"; exit 1;; esac
	@rm -rf $(HANDOFF) $(HANDOFF_WORK); mkdir -p $(HANDOFF) $(HANDOFF_WORK)/parasitics; failed=""; \
	if [ "$(RELEASE)" != 1.1 ]; then \
	    case "$(HANDOFF_ROOT)" in build/?*) ;; *) echo "handoff: root '$(HANDOFF_ROOT)' is not inside build/"; exit 1;; esac; \
	    rm -rf $(HANDOFF_ROOT); mkdir -p $(HANDOFF_ROOT)/build/flow $(HANDOFF_ROOT)/constraints; \
	    ln -s $(CURDIR)/$(ECO1)/final.odb $(HANDOFF_ROOT)/build/flow/final.odb; \
	    ln -s $(CURDIR)/$(FLOW)/views $(HANDOFF_ROOT)/build/flow/views; \
	    ln -s $(CURDIR)/$(HANDOFF_WORK) $(HANDOFF_ROOT)/build/flow/handoff; \
	    ln -s $(CURDIR)/$(HANDOFF) $(HANDOFF_ROOT)/build/handoff; \
	    ln -s $(CURDIR)/constraints/common.sdc $(CURDIR)/constraints/shift.sdc $(HANDOFF_ROOT)/constraints/; \
	    cat constraints/func.sdc eco/clearing_snapshot.sdc > $(HANDOFF_ROOT)/constraints/func.sdc; \
	fi; \
	for kind in gds v def; do \
	    cp $(HANDOFF_LAYOUT)/final.$$kind $(HANDOFF)/lohja_demod.$$kind || failed="$$failed $$kind"; \
	done; \
	cp $(HANDOFF_LAYOUT)/chains.txt $(HANDOFF)/lohja_demod_chains.txt || failed="$$failed chains"; \
	for corner in $(HANDOFF_CORNERS); do \
	    name=$${corner%%:*}; \
	    $(call HANDOFF_RUN,extract,HANDOFF_CORNER=$$name HANDOFF_RC=$${corner##*:},extract_$$name) \
	        && ln -f $(HANDOFF_WORK)/parasitics/$$name.spef $(HANDOFF)/lohja_demod_$$name.spef \
	        && echo "handoff: $$name extracted" || failed="$$failed extract-$$name"; \
	done; \
	for mode in func shift; do \
	    $(call HANDOFF_RUN,sdc,HANDOFF_MODE=$$mode,sdc_$$mode) \
	        && echo "handoff: $$mode SDC resolved" || failed="$$failed sdc-$$mode"; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	    name=$${corner%%:*}; \
	    $(call HANDOFF_RUN,model,HANDOFF_CORNER=$$name,model_$$name) \
	        && echo "handoff: $$name timing model written" || failed="$$failed model-$$name"; \
	done; \
	for mode in func shift; do \
	    for name in ss_100C_1v60 ff_n40C_1v95; do \
	        $(call HANDOFF_RUN,timing,HANDOFF_MODE=$$mode HANDOFF_CORNER=$$name,timing_$${mode}_$$name) \
	            && echo "handoff: $$mode timed at $$name" || failed="$$failed timing-$$mode-$$name"; \
	    done; \
	done; \
	for mode in func shift; do \
	    $(call HANDOFF_RUN,alone,HANDOFF_MODE=$$mode HANDOFF_CORNER=ss_100C_1v60,alone_$$mode) \
	        && echo "handoff: $$mode timed again from the hand-off files alone" || failed="$$failed alone-$$mode"; \
	done; \
	$(call HANDOFF_RUN,pins,,pins) && echo "handoff: pins listed" || failed="$$failed pins"; \
	python3 scripts/handoff_lef.py --lef $(HANDOFF_LAYOUT)/final.lef --keepout $(HANDOFF_WORK)/keepout.tsv \
	    --out $(HANDOFF)/lohja_demod.lef || failed="$$failed lef"; \
	python3 scripts/gray_report.py --db $(HANDOFF_LAYOUT)/final.odb --spef-dir $(HANDOFF_WORK)/parasitics \
	    --work $(HANDOFF_WORK)/gray > $(HANDOFF_WORK)/gray.log 2>&1 || failed="$$failed gray-report"; \
	cp $(HANDOFF_WORK)/gray/gray_report.txt $(HANDOFF)/; \
	echo "handoff: Gray pointer report: $$(tail -n 1 $(HANDOFF_WORK)/gray.log)"; \
	python3 scripts/clock_report.py --db $(HANDOFF_LAYOUT)/final.odb --spef-dir $(HANDOFF_WORK)/parasitics \
	    --work $(HANDOFF_WORK)/clock --jobs 2 > $(HANDOFF_WORK)/clock.log 2>&1; \
	cp $(HANDOFF_WORK)/clock/clock_report.txt $(HANDOFF)/ || failed="$$failed clock-report"; \
	echo "handoff: clock report: $$(tail -n 1 $(HANDOFF_WORK)/clock.log)"; \
	python3 scripts/ir_report.py --signoff $(HANDOFF_SIGNOFF) --supply-pins $(HANDOFF_WORK)/supply_pins.tsv \
	    --out $(HANDOFF)/ir_report.txt > $(HANDOFF_WORK)/ir.log 2>&1 || failed="$$failed ir-report"; \
	echo "handoff: IR report: $$(tail -n 1 $(HANDOFF_WORK)/ir.log)"; \
	env $(HANDOFF_BENCH) python3 scripts/handoff_run.py --out $(HANDOFF)/handoff_run.txt || failed="$$failed handoff-run"; \
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) || failed="$$failed manifest"; \
	if [ -n "$$failed" ]; then echo "handoff: failed:$$failed, logs in $(HANDOFF_WORK)"; exit 1; fi; \
	echo "handoff: every view and report written to $(HANDOFF)"

# The whole sign-off: every result rebuilt to GDS, the sign-off command, then the project's own
# checks on the final layout at the command's extracted parasitics. Every check runs, and the
# target fails where any of them failed.
SIGNOFF_OUT := build/signoff/lohja_demod
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_FLAGS :=
FINAL_REPORTS := $(FLOW)/reports/final
# The run's output is kept beside the command's folder, which the command empties, so that the
# release notes can quote the verdict.
SIGNOFF_LOG := build/signoff/signoff.log

# One level's sign-off: the command, then the project's own checks on its layout. Arguments:
# configuration, output folder, layout folder, RTL folder, own reports folder, log.
SIGNOFF_LEVEL = mkdir -p $(5) $(dir $(6)); rm -f $(6).status; \
	{ failed=""; \
	signoff run $(1) --out $(2) -j 8 $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	env SCAN_WORK=$(5)/scan_shift bash tests/scan/run.sh $(3)/final.odb $(3)/chains.txt \
	    || failed="$$failed scan-shift"; \
	python3 scripts/clock_report.py --db $(3)/final.odb --spef-dir $(2)/parasitics \
	    --work $(5)/clock || failed="$$failed clock-report"; \
	python3 scripts/gray_report.py --db $(3)/final.odb --spef-dir $(2)/parasitics \
	    --work $(5)/gray || failed="$$failed gray-report"; \
	python3 scripts/check_floorplan.py --settings flow/config.mk --floorplan $(FLOW)/floorplan.odb \
	    --placed $(3)/final.odb --require-scan || failed="$$failed floorplan"; \
	bash tests/four_state/run.sh $(4) || failed="$$failed four-state"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; echo 1 > $(6).status; \
	else echo "signoff: the command and every own check passed"; echo 0 > $(6).status; fi; \
	} 2>&1 | tee $(6)

# Release 1.1 and then release 1.2, the ECO on its database. Both levels run, and the target
# fails where either failed.
SIGNOFF_ECO1_OUT := build/signoff/lohja_demod_eco1
SIGNOFF_ECO1_LOG := build/signoff/signoff_eco1.log

signoff: gds eco1-gds
	@$(call SIGNOFF_LEVEL,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(FLOW),rtl,$(FINAL_REPORTS),$(SIGNOFF_LOG))
	@$(call SIGNOFF_LEVEL,$(ECO1_CONFIG),$(SIGNOFF_ECO1_OUT),$(ECO1),$(ECO1)/rtl,$(ECO1)/reports/final,$(SIGNOFF_ECO1_LOG))
	@[ "$$(cat $(SIGNOFF_LOG).status 2>/dev/null)" = 0 ] && [ "$$(cat $(SIGNOFF_ECO1_LOG).status 2>/dev/null)" = 0 ]

# release 1.2 alone, on release 1.1's build
eco1-signoff: eco1-gds
	@$(call SIGNOFF_LEVEL,$(ECO1_CONFIG),$(SIGNOFF_ECO1_OUT),$(ECO1),$(ECO1)/rtl,$(ECO1)/reports/final,$(SIGNOFF_ECO1_LOG))
	@[ "$$(cat $(SIGNOFF_ECO1_LOG).status 2>/dev/null)" = 0 ]

# release notes from the release run's sign-off and hand-off, into build/handoff
.PHONY: release-notes
release-notes:
	python3 scripts/release_notes.py --out $(HANDOFF)/release_notes.rst

clean-flow:
	rm -rf $(FLOW)

# scan shift simulation through every chain of the trial tree, and the tree's clock report
.PHONY: scan-shift clock-report
scan-shift: cts
	env SCAN_WORK=$(FLOW)/scan_shift bash tests/scan/run.sh $(FLOW)/cts.odb $(FLOW)/chains.txt

clock-report: cts
	python3 scripts/clock_report.py --db $(FLOW)/cts.odb --work $(FLOW)/reports/clock

# Release 1.2: the clearing snapshot, a functional ECO on release 1.1's final database. rtl/, tb/
# and the released stages stay as they are, and the patches in eco/ are applied to a copy.
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL = $(addprefix $(ECO1)/,$(RTL_FILES))
ECO1_CONFIG := signoff/lohja_demod_eco1.toml
ECO1_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(THREADS) \
    WORK_HOME=$(ECO1)/orfs RTL_FILES="$(ECO1_RTL)"

.PHONY: eco1-copy eco1-synth eco1-patch eco1-edit eco1-func eco1-shift eco1-final eco1-gds eco1 eco1-bench \
        eco1-early eco1-signoff

eco1-copy:
	@case "$(ECO1)" in build/?*) ;; *) echo "eco1: build folder '$(ECO1)' is not inside build/"; exit 1;; esac
	@rm -rf $(ECO1)/rtl $(ECO1)/tb; mkdir -p $(ECO1); cp -r rtl tb $(ECO1)/
	@for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1) < $$patch || exit 1; \
	done

# the patched copy, synthesized with release 1.1's settings
eco1-synth: eco1-copy synth
	@$(STAGE) eco1_synth --output $(ECO1)/synth.v \
	    --inputs $(ECO1_RTL) $(VIEWS) \
	    --settings $(SYNTH_SETTINGS) -- \
	    sh -c '$(ECO1_ORFS) clean_synth && $(ECO1_ORFS) synth && \
	           cp $(ECO1)/orfs/results/sky130hd/lohja_demod/base/1_2_yosys.v $(ECO1)/synth.v'

# The edit on release 1.1's final database, then a repair round in each mode on the extracted
# wires, each with buffers on the patch nets only.
ECO1_EXTRACT = env ECO_STEP=extract ECO_MODE=func ECO_SPEF_DIR=$(2) INPUT_DB=$(1) $(OPENROAD) flow/eco.tcl
# The patch's route converged in four iterations of the detailed router in record 39. A route
# that has not converged in sixteen stops the stage.
ECO1_ROUTE_ITERATIONS := 16
ECO1_RUN = env ECO1_STEP=$(1) ECO1_MODE=$(2) ECO1_DIR=$(ECO1)/$(3) ECO1_SPEF_DIR=$(ECO1)/$(3) \
    ECO1_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS) \
    ECO1_PATCH=$(ECO1)/patch.tcl ECO1_PATCH_LIST=$(ECO1)/$(6)/patch.txt ECO1_CHAINS=$(FLOW)/chains.txt \
    INPUT_DB=$(4) OUTPUT_DB=$(5)

eco1-patch: eco1-synth
	@$(STAGE) eco1_patch --output $(ECO1)/patch.tcl --inputs $(ECO1)/synth.v flow/eco1_patch.py -- \
	    python3 flow/eco1_patch.py --netlist $(ECO1)/synth.v --out $(ECO1)/patch.tcl

eco1-edit: eco1-patch gds
	@$(STAGE) eco1_edit --output $(ECO1)/edit.odb \
	    --inputs $(FLOW)/final.odb $(FLOW)/chains.txt $(ECO1)/patch.tcl flow/eco1.tcl flow/eco.tcl flow/repair.tcl \
	        $(TIMED) --settings $(ROUTE_SETTINGS) -- \
	    sh -c 'mkdir -p $(ECO1)/edit && $(call ECO1_EXTRACT,$(FLOW)/final.odb,$(ECO1)/edit) && \
	           $(call ECO1_RUN,edit,func,edit,$(FLOW)/final.odb,$(ECO1)/edit.odb,edit) $(ROUTER) flow/eco1.tcl'

eco1-func: eco1-edit
	@$(STAGE) eco1_func --output $(ECO1)/func.odb \
	    --inputs $(ECO1)/edit.odb flow/eco1.tcl flow/eco1_repair.tcl flow/eco.tcl flow/repair.tcl $(TIMED) \
	        --settings $(ROUTE_SETTINGS) -- \
	    sh -c 'mkdir -p $(ECO1)/func && $(call ECO1_EXTRACT,$(ECO1)/edit.odb,$(ECO1)/func) && \
	           $(call ECO1_RUN,repair,func,func,$(ECO1)/edit.odb,$(ECO1)/func.odb,edit) $(ROUTER) flow/eco1_repair.tcl'

eco1-shift: eco1-func
	@$(STAGE) eco1_shift --output $(ECO1)/shift.odb \
	    --inputs $(ECO1)/func.odb flow/eco1.tcl flow/eco1_repair.tcl flow/eco.tcl flow/repair.tcl $(TIMED) \
	        --settings $(ROUTE_SETTINGS) -- \
	    sh -c 'mkdir -p $(ECO1)/shift && $(call ECO1_EXTRACT,$(ECO1)/func.odb,$(ECO1)/shift) && \
	           $(call ECO1_RUN,repair,shift,shift,$(ECO1)/func.odb,$(ECO1)/shift.odb,func) $(ROUTER) flow/eco1_repair.tcl'

eco1-final: eco1-shift
	@$(STAGE) eco1_final --output $(ECO1)/final.odb \
	    --inputs $(ECO1)/shift.odb flow/eco1.tcl flow/eco1_repair.tcl flow/eco1_image.py $(LOAD) -- \
	    sh -c 'cp $(ECO1)/edit/chains.txt $(ECO1)/chains.txt && \
	           env ECO1_STEP=final ECO1_MODE=func ECO1_DIR=$(ECO1)/final ECO1_FINAL=$(ECO1)/final \
	           ECO1_PATCH_LIST=$(ECO1)/shift/patch.txt INPUT_DB=$(ECO1)/shift.odb $(OPENROAD) flow/eco1_repair.tcl && \
	           $(PYTHON_EXE) flow/eco1_image.py $(ECO1)/final.boxes $(ECO1)/final.png'

eco1-gds: eco1-final
	@$(STAGE) eco1_gds --output $(ECO1)/final.gds \
	    --inputs $(ECO1)/final.def $(VIEWS) -- \
	    sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	               --output $(ECO1)/klayout.lyt --reference-dir $(ECO1) \
	               --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	                           $(filter %.lef,$(VIEWS)) && \
	           klayout -zz -rd design_name=lohja_demod -rd in_def=$(ECO1)/final.def \
	               -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(MACRO_GDS)" -rd seal_file= \
	               -rd out_file=$(ECO1)/final.gds -rd tech_file=$(ECO1)/klayout.lyt -rd layer_map= \
	               -r $(FLOW_HOME)/util/def2stream.py'

eco1: eco1-gds

# the patched copy's bench, coverage and mutants, and its constraints on the synthesized netlist
eco1-bench: eco1-copy
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_bench -j $(BENCH_JOBS)

eco1-early: eco1-synth
	signoff run $(ECO1_CONFIG) --early $(ECO1)/synth.v --out build/signoff/eco1_early -j 4
