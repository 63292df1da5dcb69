TECH_DIR := build/tech
TECH_KIT := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(TECH_KIT)/lef/asap7_tech_1x_201209.lef
TECH_MAX_SLEW_PS := 100
TECH_CLOCK_SLEW_PS := 60
TECH_CLOCK_LAYERS := M5-M7
TECH_JOBS ?= 6

# kit libraries by the platform's file dates, LVT first so that LVT sets the units and flops
TECH_GROUPS := SEQ:220123.lib INVBUF:220122.lib.gz SIMPLE:211120.lib.gz AO:211120.lib.gz OA:211120.lib.gz
tech_kit_lib = $(TECH_KIT)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(1)))_$(2)_$(3)_nldm_$(word 2,$(subst :, ,$(1)))
tech_corner = $(foreach vt,LVT RVT SLVT,$(foreach group,$(TECH_GROUPS),$(call tech_kit_lib,$(group),$(vt),$(1))))
TECH_MACROS := fakeram7_2048x39 fakeram7_128x64 fakeregfile_128x64
TECH_KIT_LIBS := $(foreach corner,SS TT FF,$(call tech_corner,$(corner))) \
	$(foreach macro,$(TECH_MACROS),$(TECH_KIT)/lib/NLDM/$(macro).lib)

tech_copy = $(addprefix $(TECH_DIR)/lib/,$(patsubst %.gz,%,$(notdir $(1))))
TECH_SS_LIBS := $(call tech_copy,$(call tech_corner,SS))
TECH_TT_LIBS := $(call tech_copy,$(call tech_corner,TT))
TECH_FF_LIBS := $(call tech_copy,$(call tech_corner,FF))
TECH_MACRO_LIBS := $(foreach macro,$(TECH_MACROS),$(TECH_DIR)/lib/$(macro).lib)
TECH_CLOCK_ROUTING_TCL := $(TECH_DIR)/clock_routing.tcl

TECH_INPUTS := tech/tighten_kit.py tech/tech.mk $(TECH_LEF) $(TECH_KIT)/config.mk $(TECH_KIT_LIBS)
TECH_SETTINGS := $(TECH_MAX_SLEW_PS) $(TECH_CLOCK_SLEW_PS) $(TECH_CLOCK_LAYERS) $(TECH_KIT_LIBS)
TECH_STAMP := $(TECH_DIR)/inputs.sha256
TECH_DONE := $(TECH_DIR)/done.sha256

.PHONY: tech tech-cases tech-excerpt FORCE

tech: $(TECH_DONE)

# the stamp changes only with the content of the inputs, so make ignores file dates
$(TECH_STAMP): FORCE
	@mkdir -p $(@D)
	@{ echo "$(TECH_SETTINGS)"; cat $(TECH_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TECH_DONE): $(TECH_STAMP)
	rm -f $@
	python3 tech/tighten_kit.py --data-slew $(TECH_MAX_SLEW_PS) --clock-slew $(TECH_CLOCK_SLEW_PS) \
		build --out $(TECH_DIR) --tech-lef $(TECH_LEF) --kit-config $(TECH_KIT)/config.mk \
		--clock-layers $(TECH_CLOCK_LAYERS) --jobs $(TECH_JOBS) $(TECH_KIT_LIBS)
	cp $< $@

$(TECH_SS_LIBS) $(TECH_TT_LIBS) $(TECH_FF_LIBS) $(TECH_MACRO_LIBS) $(TECH_CLOCK_ROUTING_TCL): $(TECH_DONE)

# the committed excerpt of the report
tech-excerpt: $(TECH_DONE)
	cp $(TECH_DIR)/report_excerpt.txt tech/report_excerpt.txt

# each bad input must be refused by the checker
tech-cases:
	@for bad in tests/cases/tech/looser_*.lib; do \
		if python3 tech/tighten_kit.py check tests/cases/tech/kit.lib $$bad; then \
			echo "tech-cases: $$bad was accepted"; exit 1; \
		else \
			echo "tech-cases: $$bad refused as expected"; \
		fi; \
	done
	python3 tech/tighten_kit.py check tests/cases/tech/kit.lib tests/cases/tech/tightened.lib

FORCE:
