# ============================================================================
# verify.mk
# Tests, models, own checks and continuous integration
# ============================================================================

.PHONY: ci test test-bench test-model test-lane test-slice test-top test-cdc model
.PHONY: check-four-state check-floorplan check-vt check-scan check-scan-engine picture

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	THREADS=$(THREADS) tests/ci.sh

# ----------------------------------------------------------------------------
# Benches and unit tests
# ----------------------------------------------------------------------------

test: test-model test-lane test-slice test-top test-cdc test-bench

test-bench:
	tb/run.sh build/tests/bench

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

test-lane:
	tests/lane/run.sh build/tests/lane

test-slice:
	BUILD_DIR=build/tests/slice tests/slice/run.sh
	BUILD_DIR=build/tests/slice2 LANES=2 tests/slice/run.sh

test-top:
	tests/top/run.sh build/tests/top

test-cdc:
	tests/cdc/run.sh build/tests/cdc

# Murphi models, outside CI
model:
	model/run_models.sh build/model

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

check-four-state:
	BUILD_DIR=build/checks/four_state checks/four_state.sh

check-floorplan: build/bre_slice/place.odb
	LEVEL=bre_slice ODB=build/bre_slice/place.odb openroad -exit -no_init checks/floorplan.tcl
	tests/checks/floorplan_faults.sh build/bre_slice/place.odb build/checks/floorplan_faults

check-scan: build/bre_slice/place.odb
	checks/scan_shift.sh bre_slice

# The whole engine takes about 15 minutes, so it stays out of CI
check-scan-engine: build/bre_engine/place.odb
	checks/scan_shift.sh bre_engine

check-vt: build/bre_slice/place.odb build/bre_engine/synth.v
	ODB=build/bre_slice/place.odb openroad -exit -no_init checks/vt_share.tcl
	NETLIST=build/bre_engine/synth.v yosys -q -c checks/vt_share.tcl

# ----------------------------------------------------------------------------
# Run pictures
# ----------------------------------------------------------------------------

# make picture RUN=r04 LEVEL=bre_slice scales the place stage's own picture;
# STAGE=final (or cts, groute, route) renders that stage's database first
STAGE ?= place
picture:
	if [ "$(STAGE)" != place ]; then \
	  LEVEL=$(LEVEL) STAGE=$(STAGE) $(OPENROAD) flow/picture.tcl; \
	fi
	convert build/$(LEVEL)/$(STAGE).png -resize 640x640 -strip runs/images/$(RUN)_$(LEVEL)_$(STAGE).png
