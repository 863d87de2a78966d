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
