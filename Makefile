# kulan_ddrc build and checks

CONFIG := signoff/kulan_ddrc.toml

.PHONY: all ci test bench early check-floorplan reset-x reset-x-fault model signoff clean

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

# Full sign-off of the latest flow results; routing and stream-out are not
# part of the flow yet, so the layout and deck checks fail until they are
signoff: grt
	signoff run $(CONFIG) -j 8

clean:
	rm -rf build/flow build/signoff build/bench
