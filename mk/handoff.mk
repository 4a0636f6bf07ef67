# ============================================================================
# handoff.mk
# Hand-off files of the base and ECO revisions
# ============================================================================

.PHONY: handoff handoff-base handoff-eco

HANDOFF         := build/handoff
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

handoff: handoff-base handoff-eco

handoff-base: $(HANDOFF)/base/SHA256SUMS
handoff-eco:  $(HANDOFF)/eco/SHA256SUMS

# ----------------------------------------------------------------------------
# Files of one revision
# ----------------------------------------------------------------------------

handoff_level = $(1).odb $(1).gds $(1).v $(1)_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))

handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(call handoff_level,bre_slice) $(call handoff_level,bre_engine) \
  bre_slice.lef $(foreach corner,$(HANDOFF_CORNERS),bre_slice_$(corner).lib))

# ----------------------------------------------------------------------------
# Collection rules
# ----------------------------------------------------------------------------

# Arguments: revision, slice build folder, and the rule that writes the
# slice's eco.odb and eco.spef there. The top is the base top in both
# revisions, and only its constraints are read again against the slice
# models of the revision.
define handoff_rules
$(addprefix $(HANDOFF)/$(1)/bre_slice.,odb gds v): $(HANDOFF)/$(1)/%: $(2)/final/bre_slice.gds
	@mkdir -p $$(@D)
	cp $(2)/final/$$* $$@

$(HANDOFF)/$(1)/bre_slice_chains.txt: $(2)/final/bre_slice.gds
	@mkdir -p $$(@D)
	cp $(2)/chains.txt $$@

$(addprefix $(HANDOFF)/$(1)/,bre_slice.lef $(foreach corner,$(HANDOFF_CORNERS),bre_slice_$(corner).lib)): $(HANDOFF)/$(1)/%: $(2)/views.done
	@mkdir -p $$(@D)
	cp $(2)/views/$$* $$@

$(HANDOFF)/$(1)/bre_slice_%.spef: $(3)
	@mkdir -p $$(@D)
	cp $(2)/eco.spef $$@

$(HANDOFF)/$(1)/bre_slice_%.sdc: $(3) flow/handoff_sdc.tcl constraints/bre_slice.sdc $(subst %,bre_slice,$(SESSION))
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	LEVEL=bre_slice MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) \
	  CHECKPOINT=$(2)/eco.odb SPEF=$(2)/eco.spef SDC_OUT=$$@ \
	  $$(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_bre_slice_$$*.log

$(addprefix $(HANDOFF)/$(1)/bre_engine.,odb v): $(HANDOFF)/$(1)/%: build/bre_engine/final/bre_engine.gds
	@mkdir -p $$(@D)
	cp build/bre_engine/final/$$* $$@

$(HANDOFF)/$(1)/bre_engine_chains.txt: build/bre_engine/final/bre_engine.gds
	@mkdir -p $$(@D)
	cp build/bre_engine/chains.txt $$@

$(HANDOFF)/$(1)/bre_engine_%.spef: build/bre_engine/eco.odb
	@mkdir -p $$(@D)
	cp build/bre_engine/eco.spef $$@

$(HANDOFF)/$(1)/bre_engine_%.sdc: build/bre_engine/eco.odb $(2)/views.done flow/handoff_sdc.tcl constraints/bre_engine.sdc \
  $(subst %,bre_engine,$(SESSION))
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	LEVEL=bre_engine MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) \
	  CHECKPOINT=build/bre_engine/eco.odb SPEF=build/bre_engine/eco.spef BLOCK_VIEWS=$(2)/views SDC_OUT=$$@ \
	  $$(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_bre_engine_$$*.log

$(HANDOFF)/$(1)/SHA256SUMS: $(call handoff_files,$(1))
	cd $(HANDOFF)/$(1) && sha256sum $$(notdir $$^) > SHA256SUMS
endef

$(eval $(call handoff_rules,base,build/bre_slice,build/bre_slice/eco.odb))
$(eval $(call handoff_rules,eco,$(ECO_LAYOUT),$(ECO_LAYOUT)/final/bre_slice.gds))

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------

$(HANDOFF)/base/bre_engine.gds: build/bre_engine/final/bre_engine.gds
	@mkdir -p $(@D)
	cp $< $@

# The base top's final DEF is streamed again with the ECO slice's layout
# in place of the base slice's.
$(HANDOFF)/eco/bre_engine.gds: build/bre_engine/final/bre_engine.gds $(ECO_LAYOUT)/final/bre_slice.gds \
  $(ECO_LAYOUT)/views.done flow/handoff_gds.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	LEVEL=bre_engine BLOCK_VIEWS=$(ECO_LAYOUT)/views BLOCK_GDS=$(ECO_LAYOUT)/final/bre_slice.gds \
	  TECH_OUT=$(HANDOFF_LOGS)/eco_bre_engine.lyt GDS_OUT=$@ \
	  $(OPENROAD) flow/handoff_gds.tcl 2>&1 | tee $(HANDOFF_LOGS)/eco_bre_engine_gds.log
