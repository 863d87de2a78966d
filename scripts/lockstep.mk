# Lockstep of the gated RTL against release 1.1's ungated RTL under the bench

LOCKSTEP_OUT ?= build/lockstep
LOCKSTEP_BAD ?= tests/cases/lockstep_bad/emrs_write_dropped.patch
LOCKSTEP_FAULT_RUNS ?= +test=init,+seed=5
LOCKSTEP_FAULT_LOG = $(LOCKSTEP_OUT)/fault/summary.log

.PHONY: lockstep lockstep-fault

lockstep:
	LOCKSTEP_OUT=$(LOCKSTEP_OUT) scripts/lockstep.sh

# The configuration gate without its write_emrs term drops the EMRS write, so
# the check must fail with ddr_addr differing at the EMRS command of init
lockstep-fault:
	mkdir -p $(LOCKSTEP_OUT)/fault
	LOCKSTEP_OUT=$(LOCKSTEP_OUT)/fault LOCKSTEP_RUNS="$(LOCKSTEP_FAULT_RUNS)" \
	    scripts/lockstep.sh $(LOCKSTEP_BAD) > $(LOCKSTEP_FAULT_LOG) 2>&1; echo "exit status $$?" >> $(LOCKSTEP_FAULT_LOG)
	cat $(LOCKSTEP_FAULT_LOG)
	grep -q '^exit status [1-9]' $(LOCKSTEP_FAULT_LOG)
	grep -q '^LOCKSTEP FAIL' $(LOCKSTEP_FAULT_LOG)
	grep -q 'LOCKSTEP MISMATCH .*: ddr_addr gated ' $(LOCKSTEP_FAULT_LOG)
	awk '/^[+]test=/ { rows++; if ($$5 + 0 == 0) quiet++ } END { exit rows == 0 || quiet > 0 }' $(LOCKSTEP_FAULT_LOG)
