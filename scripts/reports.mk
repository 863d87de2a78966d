# Clock report at the slow and fast corners and lane report at all three, of the final database unless REPORT_DB names another

REPORT_DIR ?= build/reports
export REPORT_DIR

.PHONY: clock-report lane-report clock-report-fault lane-report-fault lane-table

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
