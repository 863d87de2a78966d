# Clock report at the slow and fast corners and lane report at all three, of the final database unless REPORT_DB names another

REPORT_DIR ?= build/reports
export REPORT_DIR

.PHONY: clock-report lane-report clock-report-fault lane-report-fault lane-table \
    integration-figures integration-figures-fault

clock-report:
	scripts/reports.sh clock

lane-report:
	scripts/reports.sh lane

# The strobe skew of lane 2 must fail with four delay cells ahead of one of its capture flops
clock-report-fault:
	! scripts/reports.sh clock tests/cases/clock_bad/strobe_branch_delay.tcl
	for corner in slow fast; do \
	    grep -q "^FIGURE dqs_in_2_skew_ns $$corner .* fail$$" $(REPORT_DIR)/clock_report_fault_$$corner.txt && \
	    grep -q "^LATEST dqs_in_2 $$corner .*rise_data\[0\]" $(REPORT_DIR)/clock_report_fault_$$corner.txt || exit 1; \
	done

# The launch spread of lane 2 must fail with four delay cells between dq_out[17] and its driver
lane-report-fault:
	! scripts/reports.sh lane tests/cases/lane_bad/dq_port_delay.tcl
	for corner in slow typ fast; do \
	    grep -q "^FIGURE lane_2_launch_spread_ns $$corner .* fail$$" $(REPORT_DIR)/lane_report_fault_$$corner.txt && \
	    grep -q "^LATEST lane_2 $$corner .* dq_out\[17\] " $(REPORT_DIR)/lane_report_fault_$$corner.txt || exit 1; \
	done

# Lane table of the integration notes (doc/lane_table.rst), from the lane report
# at every corner; TABLE_RUN names the run that built REPORT_DB
lane-table:
	scripts/lane_table.sh "$(TABLE_RUN)"

# Clock, port, model, power and drop tables of the integration notes
# (doc/integration_clocks.rst, _clock_targets.rst, _ports.rst, _models.rst, _power.rst), from
# the sign-off run FIGURE_SIGNOFF, the views FIGURE_VIEWS of the same layout and their check,
# and the clock report in REPORT_DIR of FIGURE_REPORT_DB; FIGURE_RUN names the run
FIGURE_SIGNOFF ?= build/signoff/kulan_ddrc
FIGURE_VIEWS ?= build/views
FIGURE_REPORT_DB ?= build/flow/results/ihp-sg13g2/kulan_ddrc/eco/6_final.odb
FIGURE_FAULT_DIR = build/figures_fault

integration-figures:
	python3 scripts/integration_figures.py --signoff $(FIGURE_SIGNOFF) --views $(FIGURE_VIEWS) --reports $(REPORT_DIR) \
	    --report-db $(FIGURE_REPORT_DB) --run "$(FIGURE_RUN)"

# The tables must not be written from a copy of the sign-off run without its
# typical timing report
integration-figures-fault:
	rm -rf $(FIGURE_FAULT_DIR)
	mkdir -p $(FIGURE_FAULT_DIR)
	cp -rs $(abspath $(FIGURE_SIGNOFF)) $(FIGURE_FAULT_DIR)/signoff
	chmod -R u+w $(FIGURE_FAULT_DIR)/signoff
	rm $(FIGURE_FAULT_DIR)/signoff/timing/func/typ_1p20V_25C/sta.tsv
	! python3 scripts/integration_figures.py --signoff $(FIGURE_FAULT_DIR)/signoff --views $(FIGURE_VIEWS) \
	    --run "fault case" --output $(FIGURE_FAULT_DIR)/doc > $(FIGURE_FAULT_DIR)/fault.txt 2>&1
	grep -q 'typ_1p20V_25C/sta.tsv missing$$' $(FIGURE_FAULT_DIR)/fault.txt
	test ! -e $(FIGURE_FAULT_DIR)/doc
