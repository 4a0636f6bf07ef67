# ============================================================================
# eco.mk
# ECO revision sources, testbench and slice synthesis
# ============================================================================

.PHONY: eco-rtl eco-bench eco-bench-base eco-synth

ECO_DIR     := build/eco
ECO_PATCHES := eco/rtl.patch eco/testbench.patch

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The ECO is applied to copies of the RTL and the testbenches, so that the
# base revision still builds from the frozen sources. Context must match
# exactly, because a fuzzy hunk could land on the wrong statement.
$(ECO_DIR)/sources.done: $(wildcard rtl/*.sv) $(wildcard tb/*) tests/slice/slice_tb.sv $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/tests
	mkdir -p $(ECO_DIR)/tests/slice
	cp -r rtl tb $(ECO_DIR)/
	cp tests/slice/slice_tb.sv $(ECO_DIR)/tests/slice/
	for patch in $(ECO_PATCHES); do \
	  if ! patch -d $(ECO_DIR) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch; then \
	    echo "ECO patch $$patch does not apply to the current sources"; \
	    exit 1; \
	  fi; \
	done
	touch $@

eco-rtl: $(ECO_DIR)/sources.done

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Every run of the ECO testbench on the ECO RTL, then the slice's own
# testbench at both lane counts
eco-bench: $(ECO_DIR)/sources.done
	tests/eco/run.sh $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/bench
	BUILD_DIR=$(ECO_DIR)/slice RTL_DIR=$(ECO_DIR)/rtl BENCH=$(ECO_DIR)/tests/slice/slice_tb.sv tests/slice/run.sh
	BUILD_DIR=$(ECO_DIR)/slice2 LANES=2 RTL_DIR=$(ECO_DIR)/rtl BENCH=$(ECO_DIR)/tests/slice/slice_tb.sv tests/slice/run.sh

# The ECO testbench must fail on the base RTL, where a store that meets a
# reduce in R to A3 is lost
eco-bench-base: $(ECO_DIR)/sources.done
	if tests/eco/run.sh rtl $(ECO_DIR)/tb $(ECO_DIR)/bench_base +test=ordering; then \
	  echo "ECO testbench passed on the base RTL"; \
	  exit 1; \
	fi
	grep -m 4 'error at cycle .*store after reduce, sub-bank' $(ECO_DIR)/bench_base/run.test=ordering.log

# ----------------------------------------------------------------------------
# Slice synthesis
# ----------------------------------------------------------------------------

ECO_SLICE_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(SLICE_RTL))

$(ECO_DIR)/bre_slice/synth.v: $(ECO_DIR)/sources.done flow/synth.tcl flow/platform.tcl flow/settings/bre_slice.tcl
	mkdir -p $(@D)
	LEVEL=bre_slice SYNTH_OUT=$(@D) RTL="$(ECO_SLICE_RTL)" $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

# The issue and access units are also synthesized apart in both revisions,
# because ABC maps the flat slice afresh and its totals move by far more
# than the hold term. The units' cells count without the buffers that
# their ports gain when kept apart.
ECO_UNITS := bre_issue$$bre_slice.u_issue bre_access$$bre_slice.u_access

$(ECO_DIR)/units_base/synth.v: $(SLICE_RTL) flow/synth.tcl flow/platform.tcl flow/settings/bre_slice.tcl
	mkdir -p $(@D)
	LEVEL=bre_slice SYNTH_OUT=$(@D) SYNTH_KEEP='$(ECO_UNITS)' RTL="$(SLICE_RTL)" $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

$(ECO_DIR)/units_eco/synth.v: $(ECO_DIR)/sources.done flow/synth.tcl flow/platform.tcl flow/settings/bre_slice.tcl
	mkdir -p $(@D)
	LEVEL=bre_slice SYNTH_OUT=$(@D) SYNTH_KEEP='$(ECO_UNITS)' RTL="$(ECO_SLICE_RTL)" $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

eco-synth: $(ECO_DIR)/bre_slice/synth.v build/bre_slice/synth.v $(ECO_DIR)/units_base/synth.v $(ECO_DIR)/units_eco/synth.v
	awk '/^=== / { unit = ($$2 ~ /^bre_(issue|access)\$$/) } \
	  $$3 == "cells" && !(FILENAME in cells) { cells[FILENAME] = $$1 } \
	  /^ +[0-9]+ +[0-9.E+]+ +[A-Z]/ && $$3 ~ /^DFF/ && !unit { flops[FILENAME] += $$1 } \
	  /^ +[0-9]+ +[0-9.E+]+ +[A-Z]/ && unit && $$3 !~ /^(BUF|TIE)/ { units[FILENAME] += $$1 } \
	  /^ +[0-9]+ +[0-9.E+]+ +[A-Z]/ && unit && $$3 ~ /^DFF/ { unit_flops[FILENAME] += $$1 } \
	  END { printf "%-30s %8s %8s %8s\n", "", "base", "ECO", "change"; \
	        printf "%-30s %8d %8d %+8d\n", "slice cells", cells[ARGV[1]], cells[ARGV[2]], cells[ARGV[2]] - cells[ARGV[1]]; \
	        printf "%-30s %8d %8d %+8d\n", "slice flops", flops[ARGV[1]], flops[ARGV[2]], flops[ARGV[2]] - flops[ARGV[1]]; \
	        printf "%-30s %8d %8d %+8d\n", "issue and access, gates", units[ARGV[3]] - unit_flops[ARGV[3]], \
	               units[ARGV[4]] - unit_flops[ARGV[4]], units[ARGV[4]] - unit_flops[ARGV[4]] - units[ARGV[3]] + unit_flops[ARGV[3]]; \
	        printf "%-30s %8d %8d %+8d\n", "issue and access, flops", unit_flops[ARGV[3]], unit_flops[ARGV[4]], \
	               unit_flops[ARGV[4]] - unit_flops[ARGV[3]] }' \
	  build/bre_slice/synth_stat.txt $(ECO_DIR)/bre_slice/synth_stat.txt \
	  $(ECO_DIR)/units_base/synth_stat.txt $(ECO_DIR)/units_eco/synth_stat.txt

# ----------------------------------------------------------------------------
# Slice layout
# ----------------------------------------------------------------------------

.PHONY: slice-eco-layout slice-eco-views

ECO_LAYOUT := build/bre_slice_eco

slice-eco-layout: $(ECO_LAYOUT)/final/bre_slice.gds $(ECO_LAYOUT)/synth/bre_slice.v
slice-eco-views:  $(ECO_LAYOUT)/views.done

# The unit netlist is flattened so that the hold term's cells carry the
# flat slice's register names.
$(ECO_LAYOUT)/units_%.v: $(ECO_DIR)/units_%/synth.v
	mkdir -p $(@D)
	$(YOSYS) -p 'read_verilog $<; hierarchy -top bre_slice; flatten; opt_clean -purge; write_verilog -noattr $@'

# Equivalence is proved against the resynthesized ECO RTL
$(ECO_LAYOUT)/synth/bre_slice.v: $(ECO_DIR)/bre_slice/synth.v
	mkdir -p $(@D)
	cp $< $@

$(ECO_LAYOUT)/final/bre_slice.gds: build/bre_slice/final/bre_slice.gds $(ECO_LAYOUT)/units_eco.v $(ECO_LAYOUT)/units_base.v flow/eco_layout.tcl \
  flow/corners.tcl constraints/bre_slice.sdc flow/open.tcl flow/platform.tcl flow/settings/bre_slice.tcl
	mkdir -p $(ECO_LAYOUT)
	LEVEL=bre_slice ECO_OUT=$(ECO_LAYOUT) ECO_UNITS=$(ECO_LAYOUT)/units_eco.v ECO_UNITS_BASE=$(ECO_LAYOUT)/units_base.v \
	  $(OPENROAD) flow/eco_layout.tcl 2>&1 \
	  | tee $(ECO_LAYOUT)/eco_layout.log

# Views for the top, one corner a session as for the base
$(ECO_LAYOUT)/views.done: $(ECO_LAYOUT)/final/bre_slice.gds flow/eco_views.tcl flow/model_limits.tcl
	for corner in SS TT FF; do \
	  LEVEL=bre_slice ECO_OUT=$(ECO_LAYOUT) CORNER=$$corner $(OPENROAD) flow/eco_views.tcl 2>&1 \
	    | tee $(ECO_LAYOUT)/views_$$corner.log || exit 1; \
	done
	sha256sum $(ECO_LAYOUT)/views/* > $@
