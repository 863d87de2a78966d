# Scan flush at 25 MHz on the gate-level netlist of a database; CI points SCAN_DB at 3_place.odb

SCAN_DB ?= build/flow/results/ihp-sg13g2/kulan_ddrc/base/6_final.odb
SCAN_FAULT_LOG = build/scan/$(basename $(notdir $(SCAN_DB)))-fault.log

.PHONY: scan-flush scan-flush-fault

scan-flush:
	scripts/scan_flush.sh $(SCAN_DB)

# The check must fail on exactly two chains: chain 3 with one flop cut off from
# scan_enable, and chain 11 with one scan input tied low
scan-flush-fault:
	mkdir -p build/scan
	! scripts/scan_flush.sh $(SCAN_DB) tests/cases/scan_bad/broken_chains.tcl > $(SCAN_FAULT_LOG) 2>&1
	grep -q '^chain  3 .* FAIL .* bits wrong' $(SCAN_FAULT_LOG)
	grep -q '^chain 11 .* FAIL .*sg13g2_tielo' $(SCAN_FAULT_LOG)
	[ "$$(grep -c ' FAIL ' $(SCAN_FAULT_LOG))" -eq 2 ]
