# kulan_ddrc build and checks

CONFIG := signoff/kulan_ddrc.toml

.PHONY: all ci test bench early check-floorplan reset-x reset-x-fault model signoff picture \
    unit-table spare-list placement-picture congestion-map row-crossings clean

all: place

# Checks of every landing
ci:
	scripts/ci.sh

# Quick checks of the sources
test: bench

bench: bench-source
	signoff run $(CONFIG) --only lock,design,bench -j 8

include flow/flow.mk
include testbench/testbench.mk
include scripts/scan.mk
include scripts/reports.mk
-include model/model.mk
include scripts/lockstep.mk

# Sign-off of the placed database before routing
early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j 8

check-floorplan: place
	$(FLOOR_CHECK)

# Four-state simulation: no control output unknown after reset, and the check
# fails on an RTL copy whose CKE register has lost its reset
reset-x:
	scripts/reset_x.sh

reset-x-fault:
	! scripts/reset_x.sh tests/cases/reset_x_bad/cke_reset_lost.patch

# Full sign-off: the layout from the sources to GDS, signoff run, then the
# clock and lane reports and the scan flush on the final database
signoff: eco bench-source
	scripts/signoff.sh

# Layout picture of the final database for the README (runs/layout.png)
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit scripts/layout_picture.tcl

# Cells and area per unit of the synthesized netlist, included by the specification,
# and the spare cells of the placed design apart from them
UNIT_DB ?= $(FLOW_RESULTS)/1_synth.odb
UNIT_SPARE_DB ?= $(PLACED_ODB)

unit-table:
	UNIT_DB=$(UNIT_DB) UNIT_SPARE_DB=$(UNIT_SPARE_DB) UNIT_RST=doc/unit_table.rst \
	    openroad -exit -no_splash -threads 4 scripts/unit_table.tcl

# Placement picture for the README: cells by unit, SRAMs named, clock spine marked
PICTURE_DB ?= $(ECO_RESULTS)/6_final.odb
PLACEMENT_PNG ?= runs/placement.png

placement-picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(PLACEMENT_PNG) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit -threads 4 scripts/placement_picture.tcl

# Spare clusters of the final layout for the integration notes
SPARE_DB ?= $(ECO_RESULTS)/6_final.odb
SPARE_RUN ?= the layout of this checkout

spare-list:
	SPARE_DB=$(SPARE_DB) SPARE_RST=doc/integration_spares.rst SPARE_RUN="$(SPARE_RUN)" \
	    openroad -exit -no_splash -threads 4 scripts/spare_list.tcl

# Global route congestion map and the vertical track use beside each macro row
CONGESTION_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
CONGESTION_PNG ?= runs/congestion.png

congestion-map:
	mkdir -p $(REPORT_DIR)
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_PNG=$(CONGESTION_PNG) CONGESTION_RST=$(REPORT_DIR)/congestion.rst \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit -threads 4 scripts/congestion_map.tcl

# Signal nets across each macro row of the routed design
CROSSING_DB ?= $(ECO_RESULTS)/6_final.odb

row-crossings:
	mkdir -p $(REPORT_DIR)
	CROSSING_DB=$(CROSSING_DB) CROSSING_RST=$(REPORT_DIR)/row_crossings.rst \
	    openroad -exit -no_splash -threads 4 scripts/row_crossings.tcl

clean:
	rm -rf build/flow build/signoff build/bench build/eco

# Elaboration must stop for a look-ahead window above one (design review R3-6)
# and go through at one
LOOKAHEAD_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LOOKAHEAD_BUILD = iverilog -g2012 -s kulan_ddrc $(LOOKAHEAD_MODELS) $(RTL_FILES)

.PHONY: lookahead-stop
lookahead-stop:
	mkdir -p build/lookahead
	$(LOOKAHEAD_BUILD) -o build/lookahead/one.vvp > build/lookahead/one.log 2>&1
	! $(LOOKAHEAD_BUILD) -Pkulan_ddrc.LOOKAHEAD=2 -o build/lookahead/two.vvp > build/lookahead/two.log 2>&1
	grep -q 'Unknown module type: LOOKAHEAD_above_1_starves_a_head_read' build/lookahead/two.log
