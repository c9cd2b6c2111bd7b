SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
KIT_DIR := $(BUILD)/kit
export THREADS KIT_DIR

include tools/tools.mk

# kit run-time copies
KIT := $(KIT_DIR)/kit.sum
KIT_LIB_NAMES := AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123

$(KIT):
	@mkdir -p $(KIT_DIR)/lef $(KIT_DIR)/lib/ss $(KIT_DIR)/lib/ff $(KIT_DIR)/lib/tt $(KIT_DIR)/gds
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/
	cp $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/
	cp $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(KIT_DIR)/gds/
	cp $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/
	for corner in SS FF TT; do \
	  dir=$(KIT_DIR)/lib/$${corner,,}; \
	  for vt in LVT RVT SLVT; do \
	    for name in $(KIT_LIB_NAMES); do \
	      base=asap7sc7p5t_$${name/\%/$${vt}_$$corner}; \
	      if [ -f $(PLATFORM_DIR)/lib/NLDM/$$base.lib.gz ]; then gunzip -c $(PLATFORM_DIR)/lib/NLDM/$$base.lib.gz > $$dir/$$base.lib; \
	      else cp $(PLATFORM_DIR)/lib/NLDM/$$base.lib $$dir/; fi; \
	    done; \
	  done; \
	  cp $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $$dir/; \
	done
	cat $(KIT_DIR)/lef/*.lef $(KIT_DIR)/lib/ff/*.lib $(KIT_DIR)/lib/ss/*.lib | sha256sum | cut -d' ' -f1 > $@

kit: $(KIT)

# content stamps: a stage reruns when the hash of its inputs changes, never on dates alone
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$( (echo $(sort $(filter-out FORCE,$^)); cat $(sort $(filter-out FORCE,$^))) | sha256sum | cut -d' ' -f1); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

# the picture and the views scripts feed no layout stage
FLOW_LIB := $(filter-out flow/lib/picture.tcl flow/lib/views.tcl,$(wildcard flow/lib/*.tcl))

# the 900 MHz grade's settings, with GRADE=900 (grade900/targets.mk gives the targets that set it)
GRADE ?=
ifneq ($(GRADE),)
include grade$(GRADE)/settings.mk
endif

# partition's stages
include flow/dir_bank/block.mk

# top level's stages
-include flow/boyle_dir/block.mk

# the shipped top and its equivalence check
include flow/shipped.mk

ifeq ($(GRADE),)
# the 900 MHz grade, made by make with GRADE=900
include grade900/targets.mk
else
# the grade's copy of the RTL
include grade$(GRADE)/grade.mk
endif

# protocol models
-include model/model.mk

# project checks
include scripts/checks.mk

# timed runs of the routed tops
include tests/gls/gls.mk

# sequential equivalence proofs of mutants
include tests/formal/mutants.mk

# sign-off runs and the landing gate
include signoff/signoff.mk

# hand-off views
include flow/handoff.mk

# layout trials, each rebuilt in a copy of the checkout
-include $(wildcard flow/trials/*/trial.mk)

.PHONY: kit
