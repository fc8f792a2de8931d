# Lohja-DEMOD build

include flow/config.mk

FLOW := build/flow
THREADS := 4
OPENROAD := openroad -no_init -exit -threads $(THREADS)
# Detailed routing runs on more threads. Both counts are fixed, since a run repeats exactly
# only at the same count.
ROUTE_THREADS := 8
ROUTER := openroad -no_init -exit -threads $(ROUTE_THREADS)
STAGE := python3 flow/stage.py
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(THREADS)
ORFS_RESULTS := $(WORK_HOME)/results/sky130hd/lohja_demod/base

# Remove a folder only when its path is set, holds no '..' and lies under build/, since an empty
# variable would otherwise remove a folder of the system.
REMOVE_DIR = case "$(1)" in *..*) echo "remove: '$(1)' holds '..'"; exit 1;; build/?*) rm -rf "$(1)";; \
    *) echo "remove: '$(1)' is not inside build/"; exit 1;; esac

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
        route_global downsize route_detail fill eco_func eco close final gds handoff \
        place_reports power power_cts cts ci-flow check-floorplan test-flow bench signoff clean-flow model-test unit-test \
        four-state gating-check early ci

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

# layout picture of a stage's database, with the clock gates marked
LAYOUT_IMAGE = $(STAGE) $(1) --output $(FLOW)/reports/$(2).png \
    --inputs $(FLOW)/$(2).odb flow/write_boxes.tcl flow/layout_image.py -- \
    sh -c 'env INPUT_DB=$(FLOW)/$(2).odb BOXES=$(FLOW)/$(2).boxes $(OPENROAD) flow/write_boxes.tcl && \
           $(PYTHON_EXE) flow/layout_image.py $(FLOW)/$(2).boxes $(FLOW)/reports/$(2).png'

place_reports: place_detail
	@for mode in func shift; do \
	    $(STAGE) report_$$mode --output $(FLOW)/reports/placed_$$mode.rpt \
	        --inputs $(FLOW)/placed.odb flow/report.tcl $(TIMED) --settings $(REPORT_SETTINGS) -- \
	        env MODE=$$mode INPUT_DB=$(FLOW)/placed.odb $(OPENROAD) flow/report.tcl || exit 1; \
	done
	@$(call LAYOUT_IMAGE,layout_image,placed)

# Power at tt on the workload's activity, from the placed database. In $(FLOW)/power/simulation
# the gate-level bench is built again only when the netlist or the bench changes, and the
# workload runs again only on another bench.
POWER_INPUTS := flow/power_netlist.tcl flow/power_report.tcl scripts/power_workload.py scripts/power_breakdown.py \
    tb/lohja_demod_tb.sv $(sort $(wildcard tests/cases/workload/*)) signoff/lohja_demod.limits.toml $(SDC) $(VIEWS)

power: place_detail
	@$(STAGE) power --output $(FLOW)/reports/power/breakdown.txt \
	    --inputs $(FLOW)/placed.odb $(POWER_INPUTS) --settings $(PLACE_SETTINGS) -- \
	    python3 scripts/power_workload.py --db $(FLOW)/placed.odb --work $(FLOW)/power --out $(FLOW)/reports/power

# the same on the clock tree's database, with the tree's own slews
power_cts: cts
	@$(STAGE) power_cts --output $(FLOW)/reports/power_cts/breakdown.txt \
	    --inputs $(FLOW)/cts.odb $(POWER_INPUTS) -- \
	    python3 scripts/power_workload.py --db $(FLOW)/cts.odb --clock-tree --work $(FLOW)/power_cts \
	        --out $(FLOW)/reports/power_cts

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
	    --floorplan $(FLOW)/floorplan.odb --placed $(FLOW)/stitched.odb --global-placement

check-floorplan:
	python3 scripts/check_floorplan.py --settings flow/config.mk \
	    --floorplan $(FLOW)/floorplan.odb --placed $(FLOW)/placed.odb

test-flow:
	python3 tests/flow/test_check_floorplan.py
	python3 tests/flow/test_gray_report.py
	python3 tests/flow/test_handoff_reports.py
	python3 tests/flow/test_release_notes.py
	python3 tests/flow/test_power_breakdown.py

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
	bash tests/unit/sram/run.sh
	bash tests/unit/crossings/run.sh

four-state:
	bash tests/four_state/run.sh

# Clock gating edge check on the bench, then its self-test with one port gate and one bank gate
# held open. GATING_RTL=folder checks another copy of the RTL.
GATING_RTL := rtl
GATING_TABLE := tests/gating/banks.txt
GATING_JOBS := 2

gating-check:
	@status=0; \
	python3 tests/gating/run.py --rtl $(GATING_RTL) --table $(GATING_TABLE) --jobs $(GATING_JOBS) || status=1; \
	python3 tests/gating/self_test.py --rtl $(GATING_RTL) --table $(GATING_TABLE) --jobs $(GATING_JOBS) || status=1; \
	if [ $$status -ne 0 ]; then echo "gating-check: failed"; else echo "gating-check: the check and its self-test passed"; fi; \
	exit $$status

# the bench on the RTL, with coverage and mutants, by the sign-off command
BENCH_JOBS := 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(BENCH_JOBS)

# constraints and taps of the globally placed design, by the sign-off command
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/stitched.odb --out build/signoff/early -j 4

# the whole check of every landing
ci: model-test unit-test four-state
	@$(MAKE) --no-print-directory bench
	@$(MAKE) --no-print-directory -j 2 early gating-check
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

# The H-tree drivers whose global route runs round a macro move first, and then every net is
# routed in detail.
route_detail: downsize
	@$(STAGE) route_detail --output $(FLOW)/routed.odb \
	    --inputs $(FLOW)/downsized.odb flow/tree.tcl flow/route.tcl flow/repair.tcl $(TIMED) --settings $(ROUTE_SETTINGS) -- \
	    sh -c 'env INPUT_DB=$(FLOW)/downsized.odb OUTPUT_DB=$(FLOW)/tree.odb $(OPENROAD) flow/tree.tcl && \
	        env ROUTE_STEP=detail INPUT_DB=$(FLOW)/tree.odb OUTPUT_DB=$(FLOW)/routed.odb $(ROUTER) flow/route.tcl'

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

# Downsizing of the cells on paths with slack, after the repair at global route and before the
# detailed route, so that the ECO rounds mend what the routed wires show. The sizes are chosen in
# func, checked in shift and checked once more in func, where the resized cells' nets are routed
# again globally. The downsized database is timed in both modes.
DOWNSIZE := $(FLOW)/downsize
DOWNSIZE_SETTINGS := $(ROUTE_SETTINGS) DOWNSIZE_SETUP_MARGIN DOWNSIZE_HOLD_MARGIN DOWNSIZE_HEADROOM
DOWNSIZE_RUN = env DOWNSIZE_STEP=$(1) DOWNSIZE_MODE=$(2) DOWNSIZE_DIR=$(DOWNSIZE)

downsize: route_global
	@$(STAGE) downsize --output $(FLOW)/downsized.odb \
	    --inputs $(FLOW)/route_global.odb flow/downsize.tcl flow/repair.tcl $(TIMED) --settings $(DOWNSIZE_SETTINGS) -- \
	    sh -c '$(call REMOVE_DIR,$(DOWNSIZE)); mkdir -p $(DOWNSIZE) && \
	        $(call DOWNSIZE_RUN,size,func) INPUT_DB=$(FLOW)/route_global.odb $(OPENROAD) flow/downsize.tcl && \
	        $(call DOWNSIZE_RUN,check,shift) INPUT_DB=$(FLOW)/route_global.odb $(OPENROAD) flow/downsize.tcl && \
	        $(call DOWNSIZE_RUN,route,func) INPUT_DB=$(FLOW)/route_global.odb OUTPUT_DB=$(DOWNSIZE)/downsized.odb \
	            $(OPENROAD) flow/downsize.tcl && \
	        $(call DOWNSIZE_RUN,verify,func) INPUT_DB=$(DOWNSIZE)/downsized.odb $(OPENROAD) flow/downsize.tcl && \
	        $(call DOWNSIZE_RUN,verify,shift) INPUT_DB=$(DOWNSIZE)/downsized.odb $(OPENROAD) flow/downsize.tcl && \
	        cp $(DOWNSIZE)/downsized.odb $(FLOW)/downsized.odb'

# Power at tt before and after downsizing, with every input toggling in one cycle of ten. It is a
# rough guide only, since sign-off reads the activity of the workload.
.PHONY: downsize-power
downsize-power:
	@mkdir -p $(FLOW)/reports
	@for name in route_global downsized; do \
	    env POWER_DB=$(FLOW)/$$name.odb POWER_REPORT=$(FLOW)/reports/power_flat_$$name.rpt \
	        MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	        $(OPENROAD) scripts/power_flat.tcl \
	        > $(FLOW)/logs/power_flat_$$name.log 2>&1 || { echo "downsize-power: $$name failed"; exit 1; }; \
	    grep "^power:" $(FLOW)/logs/power_flat_$$name.log; \
	done

# Closing of the antenna, slew and capacitance violations that the ECO rounds leave, and of the
# last setup misses at ss, by sizing. Each round extracts the routed wires in a session of its own
# and mends in the next, with only the changed nets routed again. A round that finds nothing over
# a limit and setup met ends the stage, and the last round only measures. Round 2 mends what round 1's new wires brought, and round 3 what is left of
# that.
CLOSE_ROUNDS := 4

close: eco
	@$(STAGE) close --output $(FLOW)/closed.odb \
	    --inputs $(FLOW)/eco.odb flow/close.tcl flow/eco.tcl flow/repair.tcl $(TIMED) --settings $(ROUTE_SETTINGS) -- \
	    sh -c '$(call REMOVE_DIR,$(FLOW)/close); input=$(FLOW)/eco.odb; \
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

.PHONY: layout-image-final
layout-image-final: final
	@mkdir -p $(FLOW)/reports
	@$(call LAYOUT_IMAGE,layout_image_final,final)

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
# IR check. Every step runs, and the target fails where any of them failed.
HANDOFF := build/handoff
HANDOFF_LAYOUT := $(FLOW)
HANDOFF_WORK := $(FLOW)/handoff
HANDOFF_SIGNOFF = $(SIGNOFF_OUT)
HANDOFF_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
HANDOFF_RUN = env HANDOFF_STEP=$(1) $(2) $(OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/$(3).log 2>&1

handoff: gds
	@$(call REMOVE_DIR,$(HANDOFF)); $(call REMOVE_DIR,$(HANDOFF_WORK))
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/parasitics; failed=""; \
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
	python3 scripts/handoff_run.py --out $(HANDOFF)/handoff_run.txt || failed="$$failed handoff-run"; \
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

signoff: gds
	@$(call SIGNOFF_LEVEL,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(FLOW),rtl,$(FINAL_REPORTS),$(SIGNOFF_LOG))
	@[ "$$(cat $(SIGNOFF_LOG).status 2>/dev/null)" = 0 ]

# release notes from the release run's sign-off and hand-off, into build/handoff
.PHONY: release-notes
release-notes:
	python3 scripts/release_notes.py --out $(HANDOFF)/release_notes.rst

clean-flow:
	@$(call REMOVE_DIR,$(FLOW))

# scan shift simulation through every chain of the trial tree, and the tree's clock report
.PHONY: scan-shift clock-report
scan-shift: cts
	env SCAN_WORK=$(FLOW)/scan_shift bash tests/scan/run.sh $(FLOW)/cts.odb $(FLOW)/chains.txt

clock-report: cts
	python3 scripts/clock_report.py --db $(FLOW)/cts.odb --work $(FLOW)/reports/clock
