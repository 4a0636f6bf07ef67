# ============================================================================
# signoff.mk
# Sign-off of both levels and the project's own checks
# ============================================================================

.PHONY: signoff signoff-slice signoff-engine signoff-slice-eco signoff-engine-eco signoff-record own-checks
.PHONY: check-flat-timing check-port-registers check-final-floorplan check-final-scan check-final-vt check-eco-scan check-eco-room

SIGNOFF_JOBS  ?= 8
SIGNOFF_OUT   := build/signoff
# Flags for every sign-off run of the targets below, such as --record,
# which renews runs/signoff.csv from the same runs
SIGNOFF_FLAGS ?=

# Every level is rebuilt to GDS first, then judged. Run with make -k to see
# every verdict when one of them fails.
signoff: signoff-slice signoff-engine signoff-slice-eco signoff-engine-eco own-checks

signoff-slice: slice-final
	signoff run signoff/bre_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bre_slice

# The top's levels check reads the slice's report, so the slice goes first.
signoff-engine: engine-final signoff-slice
	signoff run signoff/bre_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bre_engine

# The ECO slice is judged against its base, and the top against the ECO
# slice's views without being rebuilt.
signoff-slice-eco: slice-eco-layout
	signoff run signoff/bre_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bre_slice_eco

signoff-engine-eco: slice-eco-views engine-final signoff-slice-eco
	signoff run signoff/bre_engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bre_engine_eco

# Renews runs/signoff.csv, which is then committed
signoff-record: slice-final engine-final
	signoff run signoff/bre_slice.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/bre_slice
	signoff run signoff/bre_engine.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/bre_engine

# ----------------------------------------------------------------------------
# Own checks on the final layouts
# ----------------------------------------------------------------------------

own-checks: check-four-state check-flat-timing check-port-registers check-final-floorplan check-final-scan check-final-vt \
  check-eco-scan check-eco-room

check-flat-timing: engine-final
	checks/flat_timing.sh

check-port-registers: slice-final engine-final
	LEVEL=bre_slice ODB=build/bre_slice/final/bre_slice.odb SPEF=build/bre_slice/eco.spef openroad -exit -no_init checks/port_registers.tcl
	LEVEL=bre_engine ODB=build/bre_engine/final/bre_engine.odb SPEF=build/bre_engine/eco.spef openroad -exit -no_init checks/port_registers.tcl

check-eco-room: slice-final
	ODB=build/bre_slice/final/bre_slice.odb SPEF=build/bre_slice/eco.spef openroad -exit -no_init checks/eco_room.tcl

check-final-floorplan: slice-final engine-final
	LEVEL=bre_slice ODB=build/bre_slice/final/bre_slice.odb openroad -exit -no_init checks/floorplan.tcl
	LEVEL=bre_engine ODB=build/bre_engine/final/bre_engine.odb openroad -exit -no_init checks/floorplan.tcl

check-final-scan: slice-final engine-final
	BUILD_DIR=build/checks/final_scan/bre_slice checks/scan_shift.sh bre_slice build/bre_slice/final/bre_slice.v
	BUILD_DIR=build/checks/final_scan/bre_engine BLOCK_NETLIST=build/bre_slice/final/bre_slice.v checks/scan_shift.sh bre_engine build/bre_engine/final/bre_engine.v

check-eco-scan: slice-eco-layout
	BUILD_DIR=build/checks/eco_scan/bre_slice SLICE_CHAINS=build/bre_slice_eco/chains.txt \
	  checks/scan_shift.sh bre_slice build/bre_slice_eco/final/bre_slice.v

check-final-vt: slice-final engine-final
	ODB=build/bre_slice/final/bre_slice.odb openroad -exit -no_init checks/vt_share.tcl
	ODB=build/bre_engine/final/bre_engine.odb openroad -exit -no_init checks/vt_share.tcl
