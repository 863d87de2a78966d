# Physical flow targets, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/kulan_ddrc/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/kulan_ddrc/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/kulan_ddrc/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

# Inputs of each stage
# The stamp hashes each file with its name, so the RTL list of design.json
# counts while the rest of it (the bench) does not rebuild the layout
SYNTH_INPUTS = $(RTL_FILES) constraints/kulan_ddrc.sdc flow/config.mk
FLOORPLAN_INPUTS = flow/outline.tcl flow/floorplan.tcl flow/scan_domains.tcl flow/scan_replace.tcl \
  flow/make_tracks.tcl flow/fastroute.tcl flow/pdn.tcl
PLACE_INPUTS = flow/scan_domains.tcl flow/port_band.tcl flow/lane_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl \
  flow/post_detail_place.tcl
CTS_INPUTS = flow/clock_spine.tcl flow/clock_balance.tcl flow/post_cts.tcl
GRT_INPUTS = flow/global_route.tcl
ROUTE_INPUTS = flow/finish.mk
ECO_INPUTS = flow/eco_extract.tcl flow/eco.tcl flow/eco.mk
ECO_LAST_INPUTS = flow/eco_extract_signoff.tcl flow/eco_macro_drive.tcl flow/eco.mk

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOOR_CHECK = openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl

.PHONY: synth floorplan place cts grt route finish gds eco check-floorplan-bad check-floorplan-spare-bad clean-flow

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds
eco: $(ECO_RESULTS)/6_final.gds

# Each stage starts from the database that the stage before it saved, and
# reruns when the content of its own inputs changes (scripts/stamp). The stock
# targets do not see our hook scripts, so the do- targets run a stage outright.
STAMPS = $(FLOW_WORK)/stamps

$(STAMPS)/%.sha: FORCE
	@scripts/stamp $@ $($*_INPUTS)

.PHONY: FORCE
FORCE:

$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/SYNTH.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/FLOORPLAN.sha
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/PLACE.sha
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/CTS.sha
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/GRT.sha
	$(ORFS) do-grt

# Detailed routing runs on eight threads; the thread count is fixed so that
# the result repeats
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/ROUTE.sha
	$(ORFS) NUM_CORES=8 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# Last repairs on the routed database, timed on extracted parasitics, as the
# eco variant; the stock final report and stream-out then run on it. Round 1
# repairs the base layout; each later round extracts the round before it, with
# its repair buffers routed, and repairs what that shows, or keeps the layout
# when nothing misses.
include flow/eco.mk

ECO_EXTRACT = $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl
ECO_ROUND = $(ECO_ORFS) NUM_CORES=8 RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

$(ECO_RESULTS)/eco_3.odb: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/ECO.sha
	rm -rf $(ECO_RESULTS)
	$(ECO_EXTRACT) ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_STEM=eco_before RUN_LOG_NAME_STEM=6_0_eco_extract run
	$(ECO_ROUND) ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_STEM=eco_before ECO_OUTPUT=$(ECO_RESULTS)/eco_1.odb \
	    RUN_LOG_NAME_STEM=6_0_eco run
	$(ECO_EXTRACT) ECO_INPUT=$(ECO_RESULTS)/eco_1.odb ECO_STEM=eco_1 RUN_LOG_NAME_STEM=6_0_eco_extract_2 run
	$(ECO_ROUND) ECO_INPUT=$(ECO_RESULTS)/eco_1.odb ECO_STEM=eco_1 ECO_OUTPUT=$(ECO_RESULTS)/eco_2.odb \
	    RUN_LOG_NAME_STEM=6_0_eco_2 run
	$(ECO_EXTRACT) ECO_INPUT=$(ECO_RESULTS)/eco_2.odb ECO_STEM=eco_2 RUN_LOG_NAME_STEM=6_0_eco_extract_3 run
	$(ECO_ROUND) ECO_INPUT=$(ECO_RESULTS)/eco_2.odb ECO_STEM=eco_2 ECO_OUTPUT=$@ RUN_LOG_NAME_STEM=6_0_eco_3 run
	test -f $@

# Last stage: macro outputs near their capacitance limit, on the extraction
# that sign-off makes with the kit's rules. With nothing to repair the stage
# copies its input, which keeps the input's date, so the copy is touched or
# make would run the stage again every time.
ECO_EXTRACT_SIGNOFF = $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_extract_signoff.tcl
ECO_MACRO_DRIVE = $(ECO_ORFS) NUM_CORES=8 RUN_SCRIPT=$(CURDIR)/flow/eco_macro_drive.tcl

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_3.odb $(STAMPS)/ECO_LAST.sha
	$(ECO_EXTRACT_SIGNOFF) ECO_INPUT=$(ECO_RESULTS)/eco_3.odb ECO_STEM=eco_3_signoff RUN_LOG_NAME_STEM=6_0_eco_extract_signoff run
	$(ECO_MACRO_DRIVE) ECO_INPUT=$(ECO_RESULTS)/eco_3.odb ECO_STEM=eco_3_signoff ECO_OUTPUT=$@ \
	    RUN_LOG_NAME_STEM=6_0_eco_macro_drive run
	test -f $@
	touch $@
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# The check must fail on a database with one SRAM turned the wrong way
check-floorplan-bad: $(PLACED_ODB)
	! CHECK_FAULT=tests/cases/floorplan_bad/rotate_macro.tcl $(FLOOR_CHECK) > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1
	grep -q '^MISS: RL0 is R0, not MX' $(FLOW_LOGS)/check_floorplan_bad.log

# The check must fail on a database with spare cluster 17 removed, and on one
# with a spare input cut from its tie cell
check-floorplan-spare-bad: $(PLACED_ODB)
	! CHECK_FAULT=tests/cases/floorplan_bad/spare_cluster_removed.tcl $(FLOOR_CHECK) \
	    > $(FLOW_LOGS)/check_floorplan_spare_removed.log 2>&1
	grep -q '^MISS: 279 spare clusters, not 280$$' $(FLOW_LOGS)/check_floorplan_spare_removed.log
	! CHECK_FAULT=tests/cases/floorplan_bad/spare_input_floating.tcl $(FLOOR_CHECK) \
	    > $(FLOW_LOGS)/check_floorplan_spare_floating.log 2>&1
	grep -q '^MISS: spare_123_nand2_0/A is not tied$$' $(FLOW_LOGS)/check_floorplan_spare_floating.log
	grep -q '^FLOORPLAN FAIL (1 misses)$$' $(FLOW_LOGS)/check_floorplan_spare_floating.log

clean-flow:
	rm -rf $(FLOW_WORK)

# Hand-off views of the final layout: GDS, LEF and netlist, SPEF and Liberty
# for each corner, and flat constraints for each mode and corner. The target takes the
# final files as they stand and never runs the flow: it stops when one is
# missing. VIEW_RESULTS names another finished layout.
VIEW_DIR = build/views
VIEW_WORK = build/views_work
VIEW_RESULTS ?= $(ECO_RESULTS)
VIEW_FILES = 6_final.odb 6_final.gds
VIEW_SESSION = env VIEW_DB=$(VIEW_RESULTS)/6_final.odb VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) PROJECT_DIR=$(CURDIR) \
  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 2 flow/views.tcl
VIEW_MODELS = $(foreach corner,slow typ fast,kulan_ddrc_$(corner)_late.lib kulan_ddrc_$(corner)_early.lib)
VIEW_CONSTRAINTS = $(foreach mode,func shift,$(foreach corner,slow typ fast,kulan_ddrc_$(mode)_$(corner).sdc))

.PHONY: views
views:
	@for file in $(VIEW_FILES); do \
	    test -s $(VIEW_RESULTS)/$$file || { echo "views: $(VIEW_RESULTS)/$$file missing, run make eco first" >&2; exit 1; }; \
	done
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
	mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	VIEW_STEP=parasitics $(VIEW_SESSION) > $(VIEW_DIR)/views_parasitics.log 2>&1
	pids=; \
	for corner in slow typ fast; do \
	    VIEW_STEP=model VIEW_CORNER=$$corner $(VIEW_SESSION) > $(VIEW_DIR)/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for mode in func shift; do \
	    for corner in slow typ fast; do \
	        VIEW_STEP=constraints VIEW_CORNER=$$corner VIEW_MODE=$$mode $(VIEW_SESSION) \
	            > $(VIEW_DIR)/views_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; [ $$failed -eq 0 ]
	for corner in slow typ fast; do \
	    python3 scripts/model_libs.py --written $(VIEW_WORK)/kulan_ddrc_$${corner}_written.lib \
	        --arcs $(VIEW_WORK)/kulan_ddrc_$${corner}_arcs.tsv --drivers $(VIEW_WORK)/kulan_ddrc_$${corner}_drivers.sdc \
	        --netlist $(VIEW_DIR)/kulan_ddrc.v --corner $$corner --work $(VIEW_WORK) --output $(VIEW_DIR) || exit 1; \
	done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/kulan_ddrc.gds
	for view in kulan_ddrc.v kulan_ddrc.lef $(VIEW_MODELS) \
	    kulan_ddrc_slow.spef kulan_ddrc_typ.spef kulan_ddrc_fast.spef $(VIEW_CONSTRAINTS); do \
	    test -s $(VIEW_DIR)/$$view || { echo "views: $$view missing" >&2; exit 1; }; \
	done

# Read-back of the views: LEF against GDS in KLayout, the netlist with its SPEF
# and constraints in OpenSTA, and the Liberty at the top, each against the
# sign-off run of the same layout
PYTHON_EXE ?= python3
VIEW_SIGNOFF ?= build/signoff/kulan_ddrc
VIEW_CHECK_DIR = build/views_check

.PHONY: views-check views-check-fault views-check-model-fault
views-check:
	$(PYTHON_EXE) scripts/views_check.py $(VIEW_DIR) --signoff $(VIEW_SIGNOFF) --output $(VIEW_CHECK_DIR)

# The check must fail on models whose setup arcs at core0_wr_valid are 50 ps short
views-check-model-fault:
	mkdir -p $(VIEW_CHECK_DIR)/model_fault
	! $(PYTHON_EXE) scripts/views_check.py $(VIEW_DIR) --only timing --signoff $(VIEW_SIGNOFF) \
	    --output $(VIEW_CHECK_DIR)/model_fault --fault-model tests/cases/views_bad/optimistic_arc.awk \
	    > $(VIEW_CHECK_DIR)/model_fault.txt 2>&1
	grep -q '^MISS timing: Liberty setup slack at core0_wr_valid (slow)' $(VIEW_CHECK_DIR)/model_fault.txt
	[ -z "$$(grep '^MISS ' $(VIEW_CHECK_DIR)/model_fault.txt | grep -v 'Liberty setup slack at core0_wr_valid ')" ]

# The check must fail on a LEF with dq_out[17] moved by 2 um
views-check-fault:
	mkdir -p $(VIEW_CHECK_DIR)
	! $(PYTHON_EXE) scripts/views_check.py $(VIEW_DIR) --only layout --output $(VIEW_CHECK_DIR) \
	    --fault tests/cases/views_bad/move_pin.awk > $(VIEW_CHECK_DIR)/fault.txt 2>&1
	grep -q '^MISS layout: pin dq_out\[17\] Metal4 at' $(VIEW_CHECK_DIR)/fault.txt
	grep -q '^FIGURE layout_pins_moved all 1.000 max 0.000 fail$$' $(VIEW_CHECK_DIR)/fault.txt
	[ "$$(grep -c '^MISS ' $(VIEW_CHECK_DIR)/fault.txt)" -eq 1 ]
