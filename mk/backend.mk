# ============================================================================
# backend.mk
# Clock tree, routing and final stages of both levels
# ============================================================================

BACKEND := cts groute route eco final

.PHONY: $(addprefix slice-,$(BACKEND)) $(addprefix engine-,$(BACKEND))

slice-cts:    build/bre_slice/cts.odb
slice-groute: build/bre_slice/groute.odb
slice-route:  build/bre_slice/route.odb
slice-eco:    build/bre_slice/eco.odb
slice-final:  build/bre_slice/final/bre_slice.gds build/bre_slice/synth/bre_slice.v

engine-cts:   build/bre_engine/cts.odb
engine-groute: build/bre_engine/groute.odb
engine-route: build/bre_engine/route.odb
engine-eco:   build/bre_engine/eco.odb
engine-final: build/bre_engine/final/bre_engine.gds build/bre_engine/synth/bre_engine.v

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------

build/%/cts.hash: build/%/place.odb flow/cts.tcl flow/corners.tcl constraints/%.sdc $(SESSION) FORCE
	$(input_hash)

build/%/groute.hash: build/%/cts.odb flow/groute.tcl flow/corners.tcl constraints/%.sdc $(SESSION) FORCE
	$(input_hash)

build/%/route.hash: build/%/groute.odb flow/droute.tcl flow/corners.tcl constraints/%.sdc $(SESSION) FORCE
	$(input_hash)

build/%/eco.hash: build/%/route.odb flow/eco.tcl flow/eco_apply.tcl flow/corners.tcl constraints/%.sdc $(SESSION) FORCE
	$(input_hash)

build/%/final.hash: build/%/eco.odb flow/final.tcl $(SESSION) FORCE
	$(input_hash)

# The settings source the top's options for repair on global routes, which
# act in that stage alone.
build/bre_engine/groute.hash: flow/groute_bre_engine.tcl

# and its hold swaps of the ECO stage, which act in that stage alone.
build/bre_engine/eco.hash: flow/eco_bre_engine.tcl

# The top's ECO stage ends with a patch of new and resized cells, routed
# incrementally (flow/eco_patch.tcl), in rounds: the swaps are kept as
# eco_swapped, so that a change to the patch alone starts from them; the
# first round (eco_patch1) makes every kind of repair, and each later one
# (eco_patch2 on) checks and repairs hold, slew and setup at every corner
# on the last one's routed result, until a round adds and resizes nothing,
# so routes nothing, or PATCH_ROUNDS are spent. The last round's result is
# the stage's (eco). Each round reads flat timing's hold of its input
# (flow/flat_hold.tcl), with every slice's final netlist and extraction,
# one corner a session.
PATCH_SCRIPTS := flow/eco_patch.tcl flow/eco_patch_timing.tcl flow/corners.tcl constraints/bre_engine.sdc \
  flow/open.tcl flow/platform.tcl flow/settings/bre_engine.tcl flow/flat_hold.tcl flow/netlist.tcl
PATCH_ROUNDS  := 2 3 4

build/bre_engine/patch.hash: build/bre_engine/eco_swapped.odb $(PATCH_SCRIPTS) \
  build/bre_engine/flat_hold_SS.txt build/bre_engine/flat_hold_FF.txt FORCE
	$(input_hash)

build/bre_engine/patch2.hash: build/bre_engine/eco_patch1.odb $(PATCH_SCRIPTS) \
  build/bre_engine/flat_hold2_SS.txt build/bre_engine/flat_hold2_FF.txt FORCE
	$(input_hash)

# The top streams the routed slice into its own GDS.
build/bre_engine/final.hash: build/bre_slice/final/bre_slice.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

build/%/cts.odb: build/%/cts.hash
	LEVEL=$* $(OPENROAD) flow/cts.tcl 2>&1 | tee build/$*/cts.log

build/%/groute.odb: build/%/groute.hash
	LEVEL=$* $(OPENROAD) flow/groute.tcl 2>&1 | tee build/$*/groute.log

build/%/route.odb: build/%/route.hash
	LEVEL=$* $(OPENROAD) flow/droute.tcl 2>&1 | tee build/$*/route.log

# The swaps are chosen in one session and made in another, on the routed
# database as it was read.
build/%/eco.odb: build/%/eco.hash
	LEVEL=$* $(OPENROAD) flow/eco.tcl 2>&1 | tee build/$*/eco.log
	LEVEL=$* $(OPENROAD) flow/eco_apply.tcl 2>&1 | tee build/$*/eco_apply.log

build/bre_engine/eco_swapped.odb: build/bre_engine/eco.hash
	LEVEL=bre_engine $(OPENROAD) flow/eco.tcl 2>&1 | tee build/bre_engine/eco.log
	LEVEL=bre_engine $(OPENROAD) flow/eco_apply.tcl 2>&1 | tee build/bre_engine/eco_apply.log
	mv build/bre_engine/eco.spef build/bre_engine/eco_swapped.spef
	mv build/bre_engine/eco.rpt build/bre_engine/eco_swapped.rpt
	mv build/bre_engine/eco.odb $@

build/bre_engine/eco_swapped.spef: build/bre_engine/eco_swapped.odb ;
build/bre_engine/eco_patch1.spef: build/bre_engine/eco_patch1.odb ;
build/bre_slice/final/bre_slice.v: build/bre_slice/final/bre_slice.gds ;
build/bre_slice/eco.spef: build/bre_slice/eco.odb ;

# Flat timing's hold of a patch round's input: $(1) names the files,
# $(2) the database and extraction that they time.
define flat_hold_rules
build/bre_engine/$(2).v: build/bre_engine/$(2).odb flow/netlist.tcl
	LEVEL=bre_engine ODB=$$< NETLIST=$$@ $$(OPENROAD) flow/netlist.tcl > build/bre_engine/$(2)_netlist.log 2>&1

build/bre_engine/$(1).hash: build/bre_engine/$(2).v build/bre_engine/$(2).spef \
  build/bre_slice/final/bre_slice.v build/bre_slice/eco.spef flow/flat_hold.tcl flow/platform.tcl \
  constraints/bre_engine.sdc constraints/bre_slice.sdc FORCE
	$$(input_hash)

build/bre_engine/$(1)_SS.txt build/bre_engine/$(1)_FF.txt &: build/bre_engine/$(1).hash
	rm -f build/bre_engine/$(1)_SS.txt build/bre_engine/$(1)_FF.txt
	for corner in SS FF; do \
	  CORNER=$$$$corner TOP_NETLIST=build/bre_engine/$(2).v TOP_SPEF=build/bre_engine/$(2).spef \
	    BLOCK_NETLIST=build/bre_slice/final/bre_slice.v BLOCK_SPEF=build/bre_slice/eco.spef \
	    LIBERTY_DIR=build/bre_engine/$(1)_lib_$$$$corner RESULT=build/bre_engine/$(1)_$$$$corner.txt \
	    sta -no_init -no_splash -exit flow/flat_hold.tcl > build/bre_engine/$(1)_$$$$corner.log 2>&1 & \
	done; \
	failed=0; for job in $$$$(jobs -p); do wait $$$$job || failed=1; done; \
	tail -n 1 build/bre_engine/$(1)_SS.log build/bre_engine/$(1)_FF.log; \
	test $$$$failed = 0 && test -s build/bre_engine/$(1)_SS.txt && test -s build/bre_engine/$(1)_FF.txt
endef

$(eval $(call flat_hold_rules,flat_hold,eco_swapped))
$(foreach round,$(PATCH_ROUNDS),$(eval $(call flat_hold_rules,flat_hold$(round),eco_patch$(shell expr $(round) - 1))))

build/bre_engine/eco_patch1.odb: build/bre_engine/patch.hash
	PATCH_RESULT=eco_patch1 LEVEL=bre_engine $(OPENROAD) flow/eco_patch.tcl 2>&1 | tee build/bre_engine/patch.log
	PATCH_RESULT=eco_patch1 LEVEL=bre_engine $(OPENROAD) flow/eco_patch_timing.tcl 2>&1 | tee build/bre_engine/patch_timing.log

# The later rounds: flat timing's hold of each round's input is made by
# the rules above once that input stands. A round's summary
# (eco_patchN.round) ends the rounds when it routed no net.
build/bre_engine/eco.odb: build/bre_engine/patch2.hash
	input=eco_patch1; \
	for round in $(PATCH_ROUNDS); do \
	  $(MAKE) --no-print-directory build/bre_engine/flat_hold$${round}_SS.txt || exit 1; \
	  PATCH_INPUT=$$input PATCH_FLAT=flat_hold$$round PATCH_PARTS="hold slew setup" PATCH_TAG=patch$$round \
	    PATCH_RESULT=eco_patch$$round LEVEL=bre_engine $(OPENROAD) flow/eco_patch.tcl 2>&1 \
	    | tee build/bre_engine/patch$$round.log || exit 1; \
	  PATCH_RESULT=eco_patch$$round LEVEL=bre_engine $(OPENROAD) flow/eco_patch_timing.tcl 2>&1 \
	    | tee build/bre_engine/patch$${round}_timing.log || exit 1; \
	  input=eco_patch$$round; \
	  grep -q ' routed 0$$' build/bre_engine/$$input.round && break; \
	done; \
	echo "patch: the stage's result is $$input"; \
	for ext in spef rpt odb; do cp build/bre_engine/$$input.$$ext build/bre_engine/eco.$$ext || exit 1; done

# The final files and the synthesized netlist go where sign-off reads them,
# and the file name carries the level twice, so each level has its rules.
define final_rules
build/$(1)/final/$(1).gds: build/$(1)/final.hash
	LEVEL=$(1) $$(OPENROAD) flow/final.tcl 2>&1 | tee build/$(1)/final.log

build/$(1)/synth/$(1).v: build/$(1)/synth.v
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,bre_slice bre_engine,$(eval $(call final_rules,$(level))))

# The top's own steps around its clock tree
build/bre_engine/cts.hash: flow/cts_bre_engine.tcl

# The slice's own steps around its clock tree
build/bre_slice/cts.hash: flow/cts_bre_slice.tcl
