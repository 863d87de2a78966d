# Clock and lane reports at both corners, of the final database unless REPORT_DB names another

REPORT_DIR ?= build/reports
export REPORT_DIR

.PHONY: clock-report lane-report clock-report-fault lane-report-fault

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
	for corner in slow fast; do \
	    grep -q "^FIGURE lane_2_launch_spread_ns $$corner .* fail$$" $(REPORT_DIR)/lane_report_fault_$$corner.txt && \
	    grep -q "^LATEST lane_2 $$corner .* dq_out\[17\] " $(REPORT_DIR)/lane_report_fault_$$corner.txt || exit 1; \
	done
