# kulan_ddrc build and checks

CONFIG := signoff/kulan_ddrc.toml

.PHONY: all ci test bench early check-floorplan reset-x reset-x-fault model signoff picture clean

all: place

# Checks of every landing
ci:
	scripts/ci.sh

# Quick checks of the sources
test: bench

bench:
	signoff run $(CONFIG) --only lock,design,bench -j 8

include flow/flow.mk
include scripts/scan.mk
include scripts/reports.mk
-include model/model.mk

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
signoff: eco
	scripts/signoff.sh

# Layout picture of the final database for the README (runs/layout.png)
picture:
	PICTURE_DB=$(ECO_RESULTS)/6_final.odb PICTURE_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit scripts/layout_picture.tcl

clean:
	rm -rf build/flow build/signoff build/bench
