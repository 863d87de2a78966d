# Testbench copy: rtl/ and tb/ with testbench/testbench.patch under build/bench_source,
# which the sign-off configuration reads

BENCH_SOURCE = build/bench_source
BENCH_STAMPS = build/bench_stamps
BENCH_FAULT = build/bench_fault
BENCH_DATA = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"].get("data") or []))')
BENCH_SOURCE_INPUTS = design.json testbench/testbench.patch scripts/bench_source.sh \
  $(sort $(shell find rtl tb $(BENCH_DATA) -type f))

.PHONY: bench-source bench-source-fault bench-patched bench-defects-fault

# The copy is remade when the patch, rtl/, tb/, the bench data or design.json changes in content
bench-source: $(BENCH_SOURCE)/design.json

$(BENCH_STAMPS)/source.sha: FORCE
	@scripts/stamp $@ $(BENCH_SOURCE_INPUTS)

$(BENCH_SOURCE)/design.json: $(BENCH_STAMPS)/source.sha
	scripts/bench_source.sh $(BENCH_SOURCE)

# A patch whose context no longer matches tb/ must stop the copy, and leave no design.json
bench-source-fault:
	rm -rf $(BENCH_FAULT)/source
	mkdir -p $(BENCH_FAULT)
	sed '0,/^     deadline = core_cycle + /s//     deadline = core_cycles + /' testbench/testbench.patch > $(BENCH_FAULT)/stale.patch
	! cmp -s testbench/testbench.patch $(BENCH_FAULT)/stale.patch
	! BENCH_TB_PATCH=$(BENCH_FAULT)/stale.patch scripts/bench_source.sh $(BENCH_FAULT)/source > $(BENCH_FAULT)/source.log 2>&1
	cat $(BENCH_FAULT)/source.log
	grep -q '^Hunk #[0-9]* FAILED' $(BENCH_FAULT)/source.log
	grep -q '^BENCH SOURCE FAIL: $(BENCH_FAULT)/stale.patch does not apply to tb/$$' $(BENCH_FAULT)/source.log
	test ! -e $(BENCH_FAULT)/source/design.json

# The patched bench on its own, outside sign-off
bench-patched:
	scripts/bench_patched.sh

# Each RTL defect put back into a copy of rtl/ must fail its run of the
# patched bench on the test written for it (the first pattern), with no
# other failure than those the pattern of its defect allows
BENCH_DEFECTS = reset_ack extra_strobe_edge ecc_address_filler refresh_hold hold_sample_phase
BENCH_DEFECT_RUN_reset_ack = +test=resets,+seed=6
BENCH_DEFECT_RUN_extra_strobe_edge = +test=strobe_faults,+seed=11
BENCH_DEFECT_RUN_ecc_address_filler = +test=ecc,+seed=7
BENCH_DEFECT_RUN_refresh_hold = +test=fairness,+seed=12
BENCH_DEFECT_RUN_hold_sample_phase = +test=fairness,+seed=12
BENCH_DEFECT_TEST_reset_ack = BENCH FAIL reset race .*: reg_ack rose at .* in the core reset
BENCH_DEFECT_TEST_extra_strobe_edge = BENCH FAIL read gate .*: [1-5] of the 5 reads after it wrong
BENCH_DEFECT_TEST_ecc_address_filler = BENCH FAIL ecc capture .*realigned line
BENCH_DEFECT_TEST_refresh_hold = BENCH FAIL fairness .*behind two write streams issued after [0-9]+ bursts of its rank, more than 12
BENCH_DEFECT_TEST_hold_sample_phase = BENCH FAIL fairness .*: CL 2, tREFI 24, tRFC 1[0-4]: core 0 read of rank [0-3] bank 0 behind two write streams issued after [0-9]+ bursts of its rank, more than 12
BENCH_DEFECT_ALSO_reset_ack = BENCH FAIL register port .*: reg_ack rose while rst_core_n was low
BENCH_DEFECT_ALSO_extra_strobe_edge = none
BENCH_DEFECT_ALSO_ecc_address_filler = BENCH FAIL ecc capture .*ECC_ADDRESS
BENCH_DEFECT_ALSO_refresh_hold = none
BENCH_DEFECT_ALSO_hold_sample_phase = none

bench-defects-fault:
	@for defect in $(BENCH_DEFECTS); do \
	    out=$(BENCH_FAULT)/$$defect; \
	    rm -rf $$out; mkdir -p $$out; \
	    case $$defect in \
	        reset_ack) run='$(BENCH_DEFECT_RUN_reset_ack)'; test='$(BENCH_DEFECT_TEST_reset_ack)'; also='$(BENCH_DEFECT_ALSO_reset_ack)' ;; \
	        extra_strobe_edge) run='$(BENCH_DEFECT_RUN_extra_strobe_edge)'; test='$(BENCH_DEFECT_TEST_extra_strobe_edge)'; also='$(BENCH_DEFECT_ALSO_extra_strobe_edge)' ;; \
	        ecc_address_filler) run='$(BENCH_DEFECT_RUN_ecc_address_filler)'; test='$(BENCH_DEFECT_TEST_ecc_address_filler)'; also='$(BENCH_DEFECT_ALSO_ecc_address_filler)' ;; \
	        refresh_hold) run='$(BENCH_DEFECT_RUN_refresh_hold)'; test='$(BENCH_DEFECT_TEST_refresh_hold)'; also='$(BENCH_DEFECT_ALSO_refresh_hold)' ;; \
	        hold_sample_phase) run='$(BENCH_DEFECT_RUN_hold_sample_phase)'; test='$(BENCH_DEFECT_TEST_hold_sample_phase)'; also='$(BENCH_DEFECT_ALSO_hold_sample_phase)' ;; \
	    esac; \
	    BENCH_OUT=$$out BENCH_RTL_PATCH=tests/cases/rtl_defects/$$defect.patch RUNS="$$run" \
	        scripts/bench_patched.sh > $$out/summary.log 2>&1; \
	    echo "exit status $$?" >> $$out/summary.log; \
	    log=$$out/bench/$$(echo "$$run" | tr -d "+" | tr "," "_").log; \
	    echo "== $$defect: $$run"; \
	    grep -E '^(RTL|BENCH|exit status)' $$out/summary.log; \
	    grep -E "^$$test" $$log | head -2; \
	    grep -q '^exit status [1-9]' $$out/summary.log || { echo "$$defect: the bench passed"; exit 1; }; \
	    grep -q "^RTL: patched with tests/cases/rtl_defects/$$defect.patch" $$out/summary.log || exit 1; \
	    grep -q -E "^$$test" $$log || { echo "$$defect: no line of its test in $$log"; exit 1; }; \
	    grep '^BENCH FAIL' $$log | grep -v -E "^($$test|$$also|BENCH FAIL with [0-9]+ failures$$)" > $$out/other.txt; \
	    if [ -s $$out/other.txt ]; then echo "$$defect: other failures in $$log"; head -5 $$out/other.txt; exit 1; fi; \
	done
