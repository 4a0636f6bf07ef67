# ============================================================================
# Makefile
# Implementation flow of the slice and the engine top
# ============================================================================

THREADS ?= 8
export THREADS

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

RTL := rtl/bre_pkg.sv $(filter-out rtl/bre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL

# The slice reads only its own units, so that a change at the top leaves
# the slice's build alone.
SLICE_RTL := rtl/bre_pkg.sv rtl/bre_clock_gate.sv rtl/bre_sram.sv rtl/bre_float_add.sv rtl/bre_lane.sv \
  rtl/bre_request_queue.sv rtl/bre_access.sv rtl/bre_issue.sv rtl/bre_response.sv rtl/bre_slice.sv

# save_image renders without a display
export QT_QPA_PLATFORM := offscreen

YOSYS    := yosys -q
OPENROAD := openroad -no_init -exit -threads $(THREADS)
COMMON   := flow/platform.tcl flow/settings/%.tcl
SESSION  := flow/open.tcl $(COMMON)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

STAGES := synth floorplan pdn scan place

.PHONY: all ci-slice clean-slice clean-engine FORCE
.PHONY: $(addprefix slice-,$(STAGES) views views-placed) $(addprefix engine-,$(STAGES) views)

all: engine-place

include mk/verify.mk
include mk/backend.mk
include mk/signoff.mk
include mk/eco.mk
include mk/handoff.mk

slice-synth:     build/bre_slice/synth.v
slice-floorplan: build/bre_slice/floorplan.odb
slice-pdn:       build/bre_slice/pdn.odb
slice-scan:      build/bre_slice/scan.odb
slice-place:     build/bre_slice/place.odb
slice-views:     build/bre_slice/views.done
slice-views-placed: build/bre_slice/views_placed.done

engine-synth:     build/bre_engine/synth.v
engine-floorplan: build/bre_engine/floorplan.odb
engine-pdn:       build/bre_engine/pdn.odb
engine-scan:      build/bre_engine/scan.odb
engine-place:     build/bre_engine/place.odb
engine-views:     build/bre_engine/views.done

# Placement of the slice carries the checks that CI relies on: unmatched
# constraints, unconstrained endpoints, macro legality and supply nets.
ci-slice: slice-place

clean-slice:
	rm -rf build/bre_slice

clean-engine:
	rm -rf build/bre_engine

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------

# Each stage keeps a hash of its inputs beside its checkpoint, rewritten
# only when the content changes, so that a stage is redone on new content
# and never on a new date alone.
define input_hash
@mkdir -p $(@D)
@cat $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/bre_slice/synth.hash: $(SLICE_RTL) flow/synth.tcl flow/platform.tcl flow/settings/bre_slice.tcl FORCE
	$(input_hash)

build/bre_engine/synth.hash: $(RTL) flow/synth.tcl flow/platform.tcl flow/settings/bre_engine.tcl FORCE
	$(input_hash)

build/bre_slice/synth.v: export RTL := $(SLICE_RTL)

build/%/floorplan.hash: build/%/synth.v flow/floorplan.tcl flow/floorplan_%.tcl constraints/%.sdc $(SESSION) FORCE
	$(input_hash)

build/%/pdn.hash: build/%/floorplan.odb flow/pdn.tcl flow/pdn_%.tcl constraints/%.sdc $(SESSION) FORCE
	$(input_hash)

build/%/scan.hash: build/%/pdn.odb flow/scan.tcl constraints/%.sdc $(SESSION) FORCE
	$(input_hash)

build/%/place.hash: build/%/scan.odb flow/place.tcl flow/stitch.tcl constraints/%.sdc $(SESSION) FORCE
	$(input_hash)

build/%/views.hash: build/%/eco.odb flow/views.tcl flow/model_limits.tcl constraints/%.sdc $(SESSION) FORCE
	$(input_hash)

build/%/views_placed.hash: build/%/place.odb flow/views.tcl flow/model_limits.tcl constraints/%.sdc $(SESSION) FORCE
	$(input_hash)

# The engine places the slice by its abstract and times it by its models.
build/bre_engine/floorplan.hash: build/bre_slice/views.done
build/bre_engine/place.hash: build/bre_slice/views.done

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

build/%/synth.v: build/%/synth.hash
	LEVEL=$* $(YOSYS) -l build/$*/synth.log -c flow/synth.tcl

build/%/floorplan.odb: build/%/floorplan.hash
	LEVEL=$* $(OPENROAD) flow/floorplan.tcl 2>&1 | tee build/$*/floorplan.log

build/%/pdn.odb: build/%/pdn.hash
	LEVEL=$* $(OPENROAD) flow/pdn.tcl 2>&1 | tee build/$*/pdn.log

build/%/scan.odb: build/%/scan.hash
	LEVEL=$* $(OPENROAD) flow/scan.tcl 2>&1 | tee build/$*/scan.log

build/%/place.odb: build/%/place.hash
	LEVEL=$* $(OPENROAD) flow/place.tcl 2>&1 | tee build/$*/place.log

# Views are written one corner a session, because a session with several
# corners gives every view the slow clock-to-output.
build/%/views.done: build/%/views.hash
	for corner in SS TT FF; do \
	  LEVEL=$* CORNER=$$corner VIEWS_FROM=eco $(OPENROAD) flow/views.tcl 2>&1 | tee build/$*/views_$$corner.log || exit 1; \
	done
	sha256sum build/$*/views/* > $@

build/%/views_placed.done: build/%/views_placed.hash
	for corner in SS TT FF; do \
	  LEVEL=$* CORNER=$$corner VIEWS_FROM=place $(OPENROAD) flow/views.tcl 2>&1 | tee build/$*/views_placed_$$corner.log || exit 1; \
	done
	sha256sum build/$*/views_placed/* > $@
