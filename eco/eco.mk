# Register port ECO: patched sources, their synthesis and the bench of the patched copy

ECO_SOURCE = build/eco/source
ECO_STAMPS = build/eco/stamps
ECO_FAULT = build/eco/fault
ECO_PATCHES = eco/register_port.patch eco/testbench.patch
PATCHED_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/kulan_ddrc/patched
PATCHED_ORFS = $(ORFS) FLOW_VARIANT=patched

.PHONY: eco-source eco-source-fault eco-synth

# Patched copy
# The copy is remade when a patch, rtl/, tb/, the bench data or design.json changes in content
ECO_DATA = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"].get("data") or []))')
ECO_SOURCE_INPUTS = design.json $(ECO_PATCHES) scripts/eco_source.sh \
  $(sort $(shell find rtl tb $(ECO_DATA) -type f))

eco-source: $(ECO_SOURCE)/design.json

$(ECO_STAMPS)/source.sha: FORCE
	@scripts/stamp $@ $(ECO_SOURCE_INPUTS)

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source.sha
	scripts/eco_source.sh $(ECO_SOURCE)

# A patch whose context no longer matches must stop the copy, and leave no design.json
eco-source-fault:
	rm -rf $(ECO_FAULT)/source
	mkdir -p $(ECO_FAULT)
	sed 's/ADDRESS_TIMING0: read_value/ADDRESS_TIMING0: read_word/' eco/register_port.patch > $(ECO_FAULT)/stale.patch
	! cmp -s eco/register_port.patch $(ECO_FAULT)/stale.patch
	! ECO_RTL_PATCH=$(ECO_FAULT)/stale.patch scripts/eco_source.sh $(ECO_FAULT)/source > $(ECO_FAULT)/source.log 2>&1
	cat $(ECO_FAULT)/source.log
	grep -q '^Hunk #2 FAILED' $(ECO_FAULT)/source.log
	grep -q '^ECO SOURCE FAIL: $(ECO_FAULT)/stale.patch does not apply to rtl/$$' $(ECO_FAULT)/source.log
	test ! -e $(ECO_FAULT)/source/design.json

# Synthesis of the patched RTL, with the base's script and settings, as the patched variant.
# As for the base, the bench part of design.json does not rerun it.
PATCHED_SYNTH_INPUTS = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES)) constraints/kulan_ddrc.sdc flow/config.mk

eco-synth: $(PATCHED_RESULTS)/1_2_yosys.v

$(ECO_STAMPS)/patched_synth.sha: $(ECO_SOURCE)/design.json FORCE
	@scripts/stamp $@ $(PATCHED_SYNTH_INPUTS)

# config.mk takes VERILOG_FILES from the root's design.json unless it is given, so
# the copy's file list is passed on the command line.
$(PATCHED_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/patched_synth.sha
	$(PATCHED_ORFS) clean_synth
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCE)/design.json) && \
	    $(PATCHED_ORFS) VERILOG_FILES="$$(for file in $$files; do printf '%s ' $(CURDIR)/$$file; done)" synth
	test -s $@

include eco/eco_bench.mk

# Layout of the register port ECO: release 2.1's final database with the
# change made from spare cells and only the changed nets routed again, as the
# register_eco variant. The route step works on a scratch copy read from
# release 2.1's DEF, with every other net held as special wiring; the splice
# step copies the new wires into release 2.1's database. The stock final
# report and stream-out then run on the result.
REGISTER_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/kulan_ddrc/register_eco
REGISTER_ECO_ORFS = $(ORFS) FLOW_VARIANT=register_eco
REGISTER_ECO_INPUTS = flow/register_eco_edit.tcl flow/register_eco_route.tcl flow/register_eco_splice.tcl
REGISTER_ECO_STEP = $(REGISTER_ECO_ORFS) NUM_CORES=8 ECO_DEF=$(ECO_RESULTS)/6_final.def \
  ECO_START=$(ECO_RESULTS)/6_final.odb ECO_SDC=$(ECO_RESULTS)/6_final.sdc \
  ECO_SCRATCH=$(REGISTER_ECO_RESULTS)/register_eco_scratch.odb ECO_NETS=$(REGISTER_ECO_RESULTS)/register_eco_nets.txt \
  ECO_OUTPUT=$(REGISTER_ECO_RESULTS)/6_1_fill.odb

.PHONY: register-eco

register-eco: $(REGISTER_ECO_RESULTS)/6_final.gds

$(ECO_STAMPS)/register_eco.sha: FORCE
	@scripts/stamp $@ $(REGISTER_ECO_INPUTS)

$(REGISTER_ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds $(ECO_STAMPS)/register_eco.sha
	rm -rf $(REGISTER_ECO_RESULTS)
	mkdir -p $(REGISTER_ECO_RESULTS)
	$(REGISTER_ECO_STEP) RUN_SCRIPT=$(CURDIR)/flow/register_eco_route.tcl RUN_LOG_NAME_STEM=6_0_register_eco_route run
	$(REGISTER_ECO_STEP) RUN_SCRIPT=$(CURDIR)/flow/register_eco_splice.tcl RUN_LOG_NAME_STEM=6_0_register_eco_splice run
	test -f $@
	cp $(REGISTER_ECO_RESULTS)/6_1_fill.sdc $(REGISTER_ECO_RESULTS)/6_final.sdc

$(REGISTER_ECO_RESULTS)/6_final.odb: $(REGISTER_ECO_RESULTS)/6_1_fill.odb
	$(REGISTER_ECO_ORFS) do-6_report

$(REGISTER_ECO_RESULTS)/6_final.gds: $(REGISTER_ECO_RESULTS)/6_final.odb
	$(REGISTER_ECO_ORFS) do-gds

# Checks of the ECO layout beside release 2.1's: clock and lane reports of its
# database, the scan flush through every chain, the reset check on the patched
# RTL, and every lane figure and strobe tree skew within 2 ps of release 2.1's
# reports (build/reports, which scripts/signoff.sh writes first)
REGISTER_ECO_REPORTS = build/reports/register_eco
REGISTER_ECO_DB = $(REGISTER_ECO_RESULTS)/6_final.odb
REPORT_COMPARE = python3 scripts/report_compare.py --base build/reports --other $(REGISTER_ECO_REPORTS)

.PHONY: register-eco-checks register-eco-compare register-eco-compare-fault

register-eco-checks:
	$(MAKE) --no-print-directory clock-report lane-report REPORT_DB=$(REGISTER_ECO_DB) REPORT_DIR=$(REGISTER_ECO_REPORTS)
	$(MAKE) --no-print-directory scan-flush SCAN_DB=$(REGISTER_ECO_DB)
	RESET_X_RTL=$(ECO_SOURCE)/rtl scripts/reset_x.sh
	$(MAKE) --no-print-directory register-eco-compare

register-eco-compare:
	$(REPORT_COMPARE) --report lane_report --corners slow typ fast --tolerance 0.002
	$(REPORT_COMPARE) --report clock_report --corners slow fast --names 'dqs_in_[0-9]+_skew_ns' --tolerance 0.002

# The comparison must fail on release 2.1's lane report against its fault case
# (four delay cells on lane 2's dq_out[17])
register-eco-compare-fault:
	! python3 scripts/report_compare.py --base build/reports --other build/reports --report lane_report \
	    --other-report lane_report_fault --corners slow typ fast > build/reports/compare_fault.txt 2>&1
	cat build/reports/compare_fault.txt
	grep -q '^DIFFERS  lane_2_launch_spread_ns slow ' build/reports/compare_fault.txt
	grep -q '^COMPARE FAIL: ' build/reports/compare_fault.txt

# The ECO layout's wiring against release 2.1's: every supply shape and every
# net outside the change as it was, and the mask layers that the change uses.
# The comparison must fail on a layout with one supply shape taken away.
ECO_COMPARE = env COMPARE_START=$(ECO_RESULTS)/6_final.odb COMPARE_ECO=$(REGISTER_ECO_DB) \
  COMPARE_NETS=$(REGISTER_ECO_RESULTS)/register_eco_nets.txt openroad -exit -no_splash -threads 4 scripts/eco_compare.tcl

.PHONY: register-eco-wiring register-eco-wiring-fault

register-eco-wiring:
	mkdir -p $(REGISTER_ECO_REPORTS)
	$(ECO_COMPARE) > $(REGISTER_ECO_REPORTS)/wiring.txt 2>&1; status=$$?; \
	    grep -E '^(GRID|HELD|REMOVED|CHANGED|MASKS|MISS|ECO COMPARE|FAULT) ' $(REGISTER_ECO_REPORTS)/wiring.txt; exit $$status

register-eco-wiring-fault:
	mkdir -p $(REGISTER_ECO_REPORTS)
	! COMPARE_FAULT=tests/cases/eco_bad/grid_shape_removed.tcl $(ECO_COMPARE) > $(REGISTER_ECO_REPORTS)/wiring_fault.txt 2>&1
	grep -E '^(MISS|ECO COMPARE)' $(REGISTER_ECO_REPORTS)/wiring_fault.txt
	grep -q '^MISS supply net VDD: ' $(REGISTER_ECO_REPORTS)/wiring_fault.txt
	grep -q '^ECO COMPARE FAIL (1 misses)$$' $(REGISTER_ECO_REPORTS)/wiring_fault.txt

# Picture of the ECO's nets over the register port for its run record
.PHONY: eco-picture
eco-picture:
	PICTURE_DB=$(REGISTER_ECO_DB) PICTURE_NETS=$(REGISTER_ECO_RESULTS)/register_eco_nets.txt \
	    PICTURE_PNG=runs/register_eco.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit scripts/eco_picture.tcl

# Worst setup (slow) and hold (fast) slack on the pins of every changed net,
# on release 2.1's layout and on the ECO's, for the run record
.PHONY: eco-timing
eco-timing:
	mkdir -p $(REGISTER_ECO_REPORTS)
	for corner in slow fast; do \
	    for layout in eco register_eco; do \
	        REPORT_DB=$(FLOW_WORK)/results/ihp-sg13g2/kulan_ddrc/$$layout/6_final.odb CORNER=$$corner \
	            ECO_NETS=$(REGISTER_ECO_RESULTS)/register_eco_nets.txt \
	            openroad -exit -no_splash -threads 4 scripts/eco_timing.tcl > $(REGISTER_ECO_REPORTS)/timing_$${layout}_$$corner.txt 2>&1 & \
	    done; \
	done; wait
	grep -h -E '^(NET|ECO TIMING)' $(REGISTER_ECO_REPORTS)/timing_*.txt
