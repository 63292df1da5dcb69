# hand-off views that laypnr writes from the routed database; handoff/handoff.mk sets the names
HANDOFF_LOG = $(abspath $(HANDOFF_WORK))/$(1).log
handoff_fail = { tail -5 $(call HANDOFF_LOG,$(1)); exit 1; }
handoff_word = $(word $(1),$(subst _, ,$(2)))

# the abstract before its obstructions are cut back, the supply straps and the netlist with fill
$(HANDOFF_PHYSICAL_VIEW) $(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_WORK)/straps.txt &: $(HANDOFF_ODB) handoff/layout_views.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/abstract_raw.lef HANDOFF_STRAPS=$(HANDOFF_WORK)/straps.txt \
	HANDOFF_OPEN_LAYERS="M8 M9" HANDOFF_NETLIST_PHYSICAL=$(HANDOFF_PHYSICAL_VIEW) \
	$(LAYPNR) -threads $(HANDOFF_THREADS) -exit handoff/layout_views.tcl > $(call HANDOFF_LOG,layout_views) 2>&1 \
		|| $(call handoff_fail,layout_views)

# one session a mode and corner, from the constraints without driving cells, which also writes the
# clock figures for the view check; the session runs in the work folder, so that the constraints'
# second place to look is the copy as well
handoff_model = cd $(HANDOFF_WORK) && HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_$(2).spef) HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/constraints/$(1).sdc) \
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_ROLE=$(call handoff_role,$(2)) \
	HANDOFF_LIBRARY=$(basename $(notdir $(3))) HANDOFF_LIB=$(abspath $(3)).part \
	HANDOFF_CLOCKS=$(abspath $(HANDOFF_WORK))/clocks_$(basename $(notdir $(3))).txt \
	$(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(abspath handoff/timing_model.tcl) > $(call HANDOFF_LOG,timing_model_$(1)_$(2)) 2>&1 \
		|| $(call handoff_fail,timing_model_$(1)_$(2))

HANDOFF_MODEL_INPUTS = $(HANDOFF_ODB) $(HANDOFF_VIEW_SDC) handoff/timing_model.tcl $(TECH_DONE)

$(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_shift_%.lib $(HANDOFF_WORK)/clocks_$(HANDOFF_TOP)_shift_%.txt &: $(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_%.spef $(HANDOFF_MODEL_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/lib
	$(call handoff_model,shift,$*,$(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_shift_$*.lib)
	mv $(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_shift_$*.lib.part $(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_shift_$*.lib

$(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_%.lib $(HANDOFF_WORK)/clocks_$(HANDOFF_TOP)_%.txt &: $(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_%.spef $(HANDOFF_MODEL_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/lib
	$(call handoff_model,func,$*,$(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_$*.lib)
	mv $(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_$*.lib.part $(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_$*.lib

# the committed constraints of each mode and corner, read from the project's root as sign-off reads them
$(HANDOFF_DIR)/sdc/$(HANDOFF_TOP)_%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF_VIEWS) $(wildcard constraints/*.sdc) \
		handoff/mode_sdc.tcl $(TECH_DONE)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_LIBS="$(call handoff_libs,$(call handoff_word,2,$*))" HANDOFF_ODB=$(HANDOFF_ODB) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_$(call handoff_word,2,$*).spef \
	HANDOFF_MODE=$(call handoff_word,1,$*) HANDOFF_MODE_SDC=constraints/$(call handoff_word,1,$*).sdc \
	HANDOFF_CORNER=$(call handoff_word,2,$*) HANDOFF_ROLE=$(call handoff_role,$(call handoff_word,2,$*)) HANDOFF_SDC_OUT=$@.part \
	$(LAYPNR) -threads $(HANDOFF_THREADS) -exit handoff/mode_sdc.tcl > $(call HANDOFF_LOG,sdc_$*) 2>&1 \
		|| $(call handoff_fail,sdc_$*)
	mv $@.part $@

# port timing of a mode and corner, with the committed constraints as sign-off reads them,
# or with the copies that lack the exceptions the model writer leaves out
$(HANDOFF_WORK)/port_timing_%.txt: $(HANDOFF_ODB) $(HANDOFF_SPEF_VIEWS) $(HANDOFF_EXCEPTIONS) $(wildcard constraints/*.sdc) \
		handoff/port_timing.tcl $(TECH_DONE)
	@mkdir -p $(@D)
	HANDOFF_LIBS="$(call handoff_libs,$(call handoff_word,3,$*))" HANDOFF_ODB=$(HANDOFF_ODB) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(HANDOFF_TOP)_$(call handoff_word,3,$*).spef \
	HANDOFF_MODE=$(call handoff_word,2,$*) HANDOFF_CORNER=$(call handoff_word,3,$*) \
	HANDOFF_ROLE=$(call handoff_role,$(call handoff_word,3,$*)) \
	HANDOFF_SDC=$(if $(filter full,$(call handoff_word,1,$*)),constraints,$(HANDOFF_OPEN_SDC))/$(call handoff_word,2,$*).sdc \
	HANDOFF_EXCEPTIONS=$(HANDOFF_EXCEPTIONS) HANDOFF_TIMING=$@ \
	$(LAYPNR) -threads $(HANDOFF_THREADS) -exit handoff/port_timing.tcl > $(call HANDOFF_LOG,port_timing_$*) 2>&1 \
		|| $(call handoff_fail,port_timing_$*)
