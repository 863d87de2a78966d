# Bench of the register port ECO: the patched bench on copies of rtl/ and tb/

ECO_BENCH_OUT ?= build/eco/bench
ECO_BENCH_FAULT_OUT = $(ECO_BENCH_OUT)/fault
ECO_BENCH_FAULT_LOG = $(ECO_BENCH_FAULT_OUT)/summary.log

.PHONY: eco-bench eco-bench-fault

eco-bench:
	ECO_BENCH_OUT=$(ECO_BENCH_OUT) scripts/eco_bench.sh

# On the release RTL the patched bench must fail in the ECC and resets runs
# alone, on the ECC_ADDRESS and STATUS[3] checks and on the clear race
eco-bench-fault:
	mkdir -p $(ECO_BENCH_FAULT_OUT)
	ECO_BENCH_OUT=$(ECO_BENCH_FAULT_OUT) ECO_RTL_PATCH=none scripts/eco_bench.sh > $(ECO_BENCH_FAULT_LOG) 2>&1; \
	    echo "exit status $$?" >> $(ECO_BENCH_FAULT_LOG)
	cat $(ECO_BENCH_FAULT_LOG)
	grep -q '^exit status [1-9]' $(ECO_BENCH_FAULT_LOG)
	grep -q '^RTL: release, unpatched' $(ECO_BENCH_FAULT_LOG)
	grep -q '^ECO BENCH FAIL: 2 of 12 runs failed' $(ECO_BENCH_FAULT_LOG)
	grep -q '^+test=ecc,+seed=7 .* FAIL' $(ECO_BENCH_FAULT_LOG)
	grep -q '^+test=resets,+seed=6 .* FAIL' $(ECO_BENCH_FAULT_LOG)
	[ "$$(grep -c '^+test=.* PASS$$' $(ECO_BENCH_FAULT_LOG))" -eq 10 ]
	grep -q '^BENCH FAIL ecc capture .*after ECC case 3: STATUS 0x00000001, expected STATUS\[3\] 1' $(ECO_BENCH_FAULT_OUT)/bench/test=ecc_seed=7.log
	grep -q '^BENCH FAIL ecc capture .*three uncorrectable lines after ERROR_CLEAR: ECC_ADDRESS' $(ECO_BENCH_FAULT_OUT)/bench/test=ecc_seed=7.log
	grep -q '^BENCH FAIL clear race ' $(ECO_BENCH_FAULT_OUT)/bench/test=ecc_seed=7.log
	grep -q '^BENCH FAIL ecc capture .*two uncorrectable lines before rst_core_n: ECC_ADDRESS' $(ECO_BENCH_FAULT_OUT)/bench/test=resets_seed=6.log
	grep -q '^BENCH FAIL ecc capture .*after rst_reg_n: STATUS 0x00000001, expected STATUS\[3\] 1' $(ECO_BENCH_FAULT_OUT)/bench/test=resets_seed=6.log
	! grep '^BENCH FAIL' $(ECO_BENCH_FAULT_OUT)/bench/test=ecc_seed=7.log $(ECO_BENCH_FAULT_OUT)/bench/test=resets_seed=6.log \
	    | grep -v 'BENCH FAIL \(ecc capture\|clear race\|with\|further\) '
