ECO_DIR := eco
TOP_BUILD := $(BUILD)/boyle_dir_eco
TOP_LOGS := $(TOP_BUILD)/logs
TOP_SUMS := $(TOP_BUILD)/sums
ECO_SRC := $(TOP_BUILD)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/tb.patch)
top_env = $(boyle_dir_env) BUILD_DIR=$(TOP_BUILD)

# copy of the committed files with the patches applied
# The copy is made again at every call and its stages rerun only when the patched files change. The
# ceiling keeps git from taking a repository above the copy for its own.
ECO_SRC_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(BOYLE_DIR_RTL))
$(ECO_SRC)/design.json: $(ECO_PATCHES) FORCE
	mkdir -p $(ECO_SRC)
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 -exec rm -rf {} +
	git archive --format=tar HEAD | tar -x -C $(ECO_SRC)
	cd $(ECO_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) \
	  git apply --verbose $(addprefix $(CURDIR)/,$(ECO_PATCHES))
$(ECO_SRC_FILES): $(ECO_SRC)/design.json ;

# the copy's design file for the sign-off command, whose paths count from the project's root
$(TOP_BUILD)/design.json: $(ECO_SRC)/design.json $(ECO_DIR)/design.py
	python3 $(ECO_DIR)/design.py --design $< --root $(ECO_SRC) --out $@

eco.src: $(TOP_BUILD)/design.json

# The release's synthesis is run again to write the forms that it chose for its operators, and must
# give the release's netlist, or those forms are not the release's.
ECO_RELEASE := $(TOP_BUILD)/release
$(TOP_SUMS)/choices.sum: $(BOYLE_DIR_RTL) $(BOYLE_DIR_SDC_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/synth_eco.tcl $(KIT) \
  $(BOYLE_DIR_BUILD)/1_synth.v

$(ECO_RELEASE)/choices.txt: $(TOP_SUMS)/choices.sum
	@mkdir -p $(ECO_RELEASE) $(TOP_LOGS)
	printf '%s\n' $(BOYLE_DIR_RTL) > $(ECO_RELEASE)/rtl.f
	rm -rf $(ECO_RELEASE)/1_synth_stages $@
	env SYNTH_TOP=boyle_dir SYNTH_RTL=$(ECO_RELEASE)/rtl.f SYNTH_SDC=$(BOYLE_DIR_SDC) SYNTH_NETLIST=$(ECO_RELEASE)/1_synth.v \
	  SYNTH_BLACKBOX=dir_bank SYNTH_STAGES=$(ECO_RELEASE)/1_synth_stages SYNTH_CHOICES=$@.new \
	  $(call synthesize_like,$(TOP_LOGS)/1_synth_release.log)
	cmp -s $(ECO_RELEASE)/1_synth.v $(BOYLE_DIR_BUILD)/1_synth.v \
	  || { echo "eco: synthesis run again differs from $(BOYLE_DIR_BUILD)/1_synth.v"; exit 1; }
	mv $@.new $@

# Synthesis of the patched RTL, with the release's script and constraints, builds its operators in the
# release's forms. Without them the patch of slice_time moved synthesis to another build of the whole
# top, whose counters became ripple chains that the ECO's repair could not close.
$(TOP_SUMS)/1_synth.sum: $(ECO_SRC_FILES) $(BOYLE_DIR_SDC_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/synth_eco.tcl $(KIT) \
  $(ECO_RELEASE)/choices.txt

$(TOP_BUILD)/1_synth.v: $(TOP_SUMS)/1_synth.sum
	@mkdir -p $(TOP_LOGS)
	printf '%s\n' $(ECO_SRC_FILES) > $(TOP_BUILD)/rtl.f
	rm -rf $(TOP_BUILD)/1_synth_stages
	env SYNTH_TOP=boyle_dir SYNTH_RTL=$(TOP_BUILD)/rtl.f SYNTH_SDC=$(BOYLE_DIR_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_BLACKBOX=dir_bank SYNTH_STAGES=$(TOP_BUILD)/1_synth_stages SYNTH_LIKE=$(ECO_RELEASE)/choices.txt \
	  $(call synthesize_like,$(TOP_LOGS)/1_synth.log)

# registers that the change reaches, and their cones
ECO_LIBS = $(wildcard $(KIT_DIR)/lib/ss/*.lib) $(BOYLE_DIR_BANK_LIB)
$(TOP_SUMS)/cones.sum: $(TOP_BUILD)/1_synth.v $(BOYLE_DIR_BUILD)/1_synth.v $(ECO_DIR)/cones.py $(BOYLE_DIR_BANK_LIB) $(KIT)

$(TOP_BUILD)/cones.tcl: $(TOP_SUMS)/cones.sum
	python3 $(ECO_DIR)/cones.py --old $(BOYLE_DIR_BUILD)/1_synth.v --new $(TOP_BUILD)/1_synth.v \
	  --lib $(ECO_LIBS) --tcl $@ --report $(TOP_BUILD)/cones.txt

# the change on the routed and filled top of the release, whose extraction gives the hold to keep
$(foreach corner,ss tt ff,$(BOYLE_DIR_BUILD)/6_final_$(corner).spef): $(BOYLE_DIR_BUILD)/6_final.odb ;
$(TOP_SUMS)/7_eco.sum: $(BOYLE_DIR_BUILD)/6_final.odb $(foreach corner,ss tt ff,$(BOYLE_DIR_BUILD)/6_final_$(corner).spef) \
  $(TOP_BUILD)/cones.tcl $(BOYLE_DIR_SDC_FILES) $(BOYLE_DIR_SETUP) \
  $(BOYLE_DIR_SCRIPTS)/wire_plan.tcl $(ECO_DIR)/recall_count.tcl $(ECO_DIR)/edit.tcl $(BOYLE_DIR_BANK_LIB) \
  $(BOYLE_DIR_BANK_LIB_FF) $(BOYLE_DIR_BANK_LIB_TT)

$(TOP_BUILD)/7_eco.odb: $(TOP_SUMS)/7_eco.sum
	@mkdir -p $(TOP_LOGS)
	$(top_env) CORNERS="ss tt ff" ECO_START=$(BOYLE_DIR_BUILD)/6_final.odb ECO_CONES=$(TOP_BUILD)/cones.tcl \
	  $(call pnr,$(ECO_DIR)/recall_count.tcl,$(TOP_LOGS)/7_eco.log)

# fill, final database, parasitics and drop, by the top's own final stage
$(TOP_SUMS)/6_final.sum: $(TOP_BUILD)/7_eco.odb $(BOYLE_DIR_SDC_FILES) $(BOYLE_DIR_SETUP) $(BOYLE_DIR_SCRIPTS)/6_final.tcl

$(TOP_BUILD)/6_final.odb: $(TOP_SUMS)/6_final.sum
	$(top_env) CORNERS="ss tt ff" FINAL_FROM=7_eco \
	  $(call pnr,$(BOYLE_DIR_SCRIPTS)/6_final.tcl,$(TOP_LOGS)/6_final.log)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(BOYLE_DIR_BANK_GDS) flow/lib/gds_merge.py
	klayout -zz -r flow/lib/gds_merge.py -rd def_file=$(TOP_BUILD)/6_final.def -rd top=boyle_dir \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(BOYLE_DIR_STREAM_LEFS)" \
	  -rd gds="$(BOYLE_DIR_BANK_GDS) $(wildcard $(KIT_DIR)/gds/*.gds)" -rd empty=fakeram_256x128 -rd out=$@ \
	  > $(TOP_LOGS)/6_gds.log 2>&1 || { tail -20 $(TOP_LOGS)/6_gds.log; exit 1; }

$(TOP_BUILD)/boyle_dir_routed.png: $(TOP_BUILD)/6_final.odb $(BOYLE_DIR_SCRIPTS)/picture.tcl
	$(call boyle_dir_picture,$(TOP_BUILD)/6_final.def,$@,,400,)

# The highlights need the viewer's own session, so the picture runs it without a screen.
$(TOP_BUILD)/boyle_dir_eco_cells.png: $(TOP_BUILD)/6_final.odb $(ECO_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) EXTRA_LEFS=$(BOYLE_DIR_BANK_LEF) DEF_FILE=$(TOP_BUILD)/6_final.def \
	  IMAGE=$@ IMAGE_WIDTH=600 IMAGE_AREA="0 40 40 140" HIGHLIGHT_GATES='eco1_*' \
	  HIGHLIGHT_FLOPS='u_register_file.recall*' \
	  openroad -gui -no_init -no_splash $(ECO_DIR)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }

eco.synth: $(TOP_BUILD)/1_synth.v
eco.cones: $(TOP_BUILD)/cones.tcl
eco.edit: $(TOP_BUILD)/7_eco.odb
eco.final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
eco.pictures: $(TOP_BUILD)/boyle_dir_routed.png $(TOP_BUILD)/boyle_dir_eco_cells.png

# the sign-off configuration's list of removed cells, committed with its generator
ECO_FROZEN := signoff/boyle_dir_eco.frozen.toml
eco.frozen: $(TOP_BUILD)/7_eco.odb
	python3 $(ECO_DIR)/frozen.py --removed $(TOP_BUILD)/reports/7_eco.removed --cones $(TOP_BUILD)/cones.txt --toml $(ECO_FROZEN)

checks.frozen_list: $(TOP_BUILD)/7_eco.odb FORCE
	@python3 $(ECO_DIR)/frozen.py --removed $(TOP_BUILD)/reports/7_eco.removed --cones $(TOP_BUILD)/cones.txt --toml $(ECO_FROZEN) --check

# the project's checks read the shipped top, which is the ECO's
BOYLE_DIR_CHECK_NETLIST := $(TOP_BUILD)/6_final.v
BOYLE_DIR_SYNTH_NETLIST := $(BOYLE_DIR_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v
BOYLE_DIR_CHECK_LAYOUT := $(TOP_BUILD)/6_final.def
BOYLE_DIR_SCAN_NETLIST := $(TOP_BUILD)/6_final.v
BOYLE_DIR_TIMING_NETLIST := $(TOP_BUILD)/6_final.v
BOYLE_DIR_SPEF := $(TOP_BUILD)/6_final_%.spef
HOLD_GAP_SIGNOFF = $(SIGNOFF_OUT)/boyle_dir_eco/timing
HOLD_GAP_BUILD := $(TOP_BUILD)
WIRE_PLAN_SPEF = $(SIGNOFF_OUT)/boyle_dir_eco/parasitics/SS.spef
NOTCH_TRIAL_ABSTRACT := $(TOP_BUILD)/views/boyle_dir.lef
PARTITION_INPUTS_TOP := $(TOP_BUILD)/6_final.odb
PARTITION_INPUTS_TOP_SIGNOFF = $(SIGNOFF_OUT)/boyle_dir_eco

FOUR_STATE_RTL := $(ECO_SRC)/rtl/boyle_pkg.sv \
  $(sort $(filter-out $(ECO_SRC)/rtl/boyle_pkg.sv,$(addprefix $(ECO_SRC)/,$(DIR_BANK_RTL) $(BOYLE_DIR_RTL))))
$(addprefix $(ECO_SRC)/,$(filter-out $(BOYLE_DIR_RTL),$(DIR_BANK_RTL))): $(ECO_SRC)/design.json ;

# the floorplan check on the ECO's final database, whose chains the scan shift run follows
BOYLE_DIR_SCAN_CHAINS = $(CHECKS_BUILD)/boyle_dir_eco/chains.txt
CHECKS_TOP_FINAL := checks.floorplan.eco checks.frozen_list eco.equiv

checks.floorplan.eco: $(TOP_BUILD)/6_final.odb FORCE
	@mkdir -p $(CHECKS_BUILD)/boyle_dir_eco
	@$(call check_report,CHECK_LEVEL=boyle_dir CHECK_DESIGN=$(TOP_BUILD)/6_final.odb EXTRA_LEFS="$(BOYLE_DIR_BANK_LEF)" \
	  CHECK_REPORT=$(CHECKS_BUILD)/boyle_dir_eco/floorplan.txt CHECK_CHAINS=$(BOYLE_DIR_SCAN_CHAINS) \
	  $(call pnr,$(CHECKS_DIR)/check_floorplan.tcl,$(CHECKS_BUILD)/boyle_dir_eco/floorplan.log),$(CHECKS_BUILD)/boyle_dir_eco/floorplan.txt,$(CHECKS_BUILD)/boyle_dir_eco/floorplan.log)

.PHONY: checks.floorplan.eco checks.frozen_list eco.frozen eco.src eco.synth eco.cones eco.edit eco.final eco.pictures

# equivalence with the patched RTL
include $(ECO_DIR)/equiv.mk
$(eval $(call eco_equiv,eco.equiv,$(TOP_BUILD),$(ECO_SRC_FILES)))
