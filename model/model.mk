# Murphi models of request ordering and the issue pipeline (rumur, outside CI)

MODEL_DIR ?= build/model
MODEL_CHECK := MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=4 sh model/check.sh
PORT_STALL := RANK_COUNT=1 BANK_COUNT=3 MAX_PENDING=3 PORT_STALLS=true PASS_LIMIT=5
TAG_WRAP := CORE_COUNT=1 RANK_COUNT=1 TAG_RANGE=4 BUDGET=6

MODEL_RUNS := model-ordering model-ordering-tag-wrap model-ordering-lookahead-1 \
	model-issue model-issue-lookahead-1 model-issue-port-stall-lookahead-1 \
	model-issue-port-stall-head-slot
MODEL_NOT_BUILT := model-issue-port-stall
MODEL_WEAKENED := model-weak-wrapping-compare model-weak-steal model-weak-init-gate \
	model-weak-winner-not-passed model-weak-write-to-read model-weak-spacing \
	model-weak-no-reservation-lookahead-1 model-weak-late-sample-lookahead-1 \
	model-weak-no-write-hold-lookahead-1

.PHONY: model model-clean $(MODEL_RUNS) $(MODEL_NOT_BUILT) $(MODEL_WEAKENED)

model: $(MODEL_RUNS) $(MODEL_NOT_BUILT) $(MODEL_WEAKENED)
	@cat $(MODEL_DIR)/summary.txt

# The design must pass every run
model-ordering: model-clean
	$(MODEL_CHECK) ordering model/ordering.m pass

model-ordering-tag-wrap: model-clean
	$(MODEL_CHECK) ordering_tag_wrap model/ordering.m pass $(TAG_WRAP)

model-ordering-lookahead-1: model-clean
	$(MODEL_CHECK) ordering_lookahead_1 model/ordering.m pass LOOKAHEAD=1

model-issue: model-clean
	$(MODEL_CHECK) issue model/issue.m pass

model-issue-lookahead-1: model-clean
	$(MODEL_CHECK) issue_lookahead_1 model/issue.m pass LOOKAHEAD=1

model-issue-port-stall-lookahead-1: model-clean
	$(MODEL_CHECK) issue_port_stall_lookahead_1 model/issue.m pass $(PORT_STALL) LOOKAHEAD=1

# RTL rules with the window's read kept off the head's last read slot
model-issue-port-stall-head-slot: model-clean
	$(MODEL_CHECK) issue_port_stall_head_slot model/issue.m pass $(PORT_STALL) PASS_LIMIT=7 KEEP_HEAD_SLOT=true

# A window of two with port stalls starves a head read, so the RTL refuses
# LOOKAHEAD above 1 and this run must keep finding the fault
model-issue-port-stall: model-clean
	$(MODEL_CHECK) issue_port_stall model/issue.m \
		"bursts pass the oldest request" $(PORT_STALL)

# Each weakened rule must break the property named here
model-weak-wrapping-compare: model-clean
	$(MODEL_CHECK) weak_wrapping_compare model/ordering.m \
		"request passes an older one of the other direction" $(TAG_WRAP) WRAPPING_COMPARE=true

model-weak-steal: model-clean
	$(MODEL_CHECK) weak_steal model/ordering.m \
		"loses the bank of its oldest request" NO_RESERVATION=true

model-weak-init-gate: model-clean
	$(MODEL_CHECK) weak_init_gate model/ordering.m \
		"DRAM: ACTIVATE before init" NO_INIT_GATE=true

model-weak-winner-not-passed: model-clean
	$(MODEL_CHECK) weak_winner_not_passed model/issue.m \
		"bursts pass the oldest request" WINNER_NOT_PASSED=true

model-weak-no-reservation-lookahead-1: model-clean
	$(MODEL_CHECK) weak_no_reservation_lookahead_1 model/issue.m \
		"bursts pass the oldest request" $(PORT_STALL) NO_RESERVATION=true LOOKAHEAD=1

model-weak-late-sample-lookahead-1: model-clean
	$(MODEL_CHECK) weak_late_sample_lookahead_1 model/issue.m \
		"bursts pass the oldest request" $(PORT_STALL) LATE_SAMPLE=true LOOKAHEAD=1

model-weak-no-write-hold-lookahead-1: model-clean
	$(MODEL_CHECK) weak_no_write_hold_lookahead_1 model/issue.m \
		"bursts pass the oldest request" $(PORT_STALL) NO_WRITE_HOLD=true LOOKAHEAD=1

model-weak-write-to-read: model-clean
	$(MODEL_CHECK) weak_write_to_read model/issue.m \
		"DRAM: tWTR" NO_WRITE_TO_READ=true

model-weak-spacing: model-clean
	$(MODEL_CHECK) weak_spacing model/issue.m \
		"DRAM: data slots overlap" SPACING=4

model-clean:
	mkdir -p $(MODEL_DIR)
	rm -f $(MODEL_DIR)/summary.txt
