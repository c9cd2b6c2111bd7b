ECO2_DIR := eco/eco2
ECO2_BUILD := $(BUILD)/boyle_dir_eco2
ECO2_PICTURE_AREA := 0 0 70 100
ECO2_LOGS := $(ECO2_BUILD)/logs
ECO2_SUMS := $(ECO2_BUILD)/sums
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO_PATCHES) $(ECO2_DIR)/rtl.patch $(wildcard $(ECO2_DIR)/tb.patch)
eco2_env = $(boyle_dir_env) BUILD_DIR=$(ECO2_BUILD)

# copy of the committed files with the patches of both ECOs applied, in order
ECO2_SRC_FILES := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(BOYLE_DIR_RTL))
$(ECO2_SRC)/design.json: $(ECO2_PATCHES) FORCE
	mkdir -p $(ECO2_SRC)
	find $(ECO2_SRC) -mindepth 1 -maxdepth 1 -exec rm -rf {} +
	git archive --format=tar HEAD | tar -x -C $(ECO2_SRC)
	cd $(ECO2_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) \
	  git apply --verbose $(addprefix $(CURDIR)/,$(ECO2_PATCHES))
$(ECO2_SRC_FILES): $(ECO2_SRC)/design.json ;
$(addprefix $(ECO2_SRC)/,$(filter-out $(BOYLE_DIR_RTL),$(DIR_BANK_RTL))): $(ECO2_SRC)/design.json ;

$(ECO2_BUILD)/design.json: $(ECO2_SRC)/design.json $(ECO_DIR)/design.py
	python3 $(ECO_DIR)/design.py --design $< --root $(ECO2_SRC) --out $@

eco2.src: $(ECO2_BUILD)/design.json

# synthesis of the twice-patched RTL in the release's forms
$(ECO2_SUMS)/1_synth.sum: $(ECO2_SRC_FILES) $(BOYLE_DIR_SDC_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/synth_eco.tcl $(KIT) \
  $(ECO_RELEASE)/choices.txt

$(ECO2_BUILD)/1_synth.v: $(ECO2_SUMS)/1_synth.sum
	@mkdir -p $(ECO2_LOGS)
	printf '%s\n' $(ECO2_SRC_FILES) > $(ECO2_BUILD)/rtl.f
	rm -rf $(ECO2_BUILD)/1_synth_stages
	env SYNTH_TOP=boyle_dir SYNTH_RTL=$(ECO2_BUILD)/rtl.f SYNTH_SDC=$(BOYLE_DIR_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_BLACKBOX=dir_bank SYNTH_STAGES=$(ECO2_BUILD)/1_synth_stages SYNTH_LIKE=$(ECO_RELEASE)/choices.txt \
	  $(call synthesize_like,$(ECO2_LOGS)/1_synth.log)

# Registers whose input changed against ECO 1's synthesis, with their cones copied whole. ECO 1's
# database keeps the release's cell names, which that synthesis does not share, so no net is reused.
$(ECO2_SUMS)/cones.sum: $(ECO2_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v $(ECO_DIR)/cones.py $(BOYLE_DIR_BANK_LIB) $(KIT)

$(ECO2_BUILD)/cones.tcl: $(ECO2_SUMS)/cones.sum
	python3 $(ECO_DIR)/cones.py --old $(TOP_BUILD)/1_synth.v --new $(ECO2_BUILD)/1_synth.v --prefix eco2_ --copy-all \
	  --lib $(ECO_LIBS) --tcl $@ --report $(ECO2_BUILD)/cones.txt

# the change on ECO 1's final top, whose extraction gives the hold to keep
$(foreach corner,ss tt ff,$(TOP_BUILD)/6_final_$(corner).spef) $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb ;
$(ECO2_SUMS)/7_eco.sum: $(TOP_BUILD)/6_final.odb $(foreach corner,ss tt ff,$(TOP_BUILD)/6_final_$(corner).spef) \
  $(ECO2_BUILD)/cones.tcl $(BOYLE_DIR_SDC_FILES) $(BOYLE_DIR_SETUP) $(BOYLE_DIR_SCRIPTS)/wire_plan.tcl \
  $(ECO2_DIR)/register_port.tcl $(ECO_DIR)/edit.tcl $(BOYLE_DIR_BANK_LIB) $(BOYLE_DIR_BANK_LIB_FF) $(BOYLE_DIR_BANK_LIB_TT)

$(ECO2_BUILD)/7_eco.odb: $(ECO2_SUMS)/7_eco.sum
	@mkdir -p $(ECO2_LOGS)
	$(eco2_env) CORNERS="ss tt ff" ECO_START=$(TOP_BUILD)/6_final.odb ECO_CONES=$(ECO2_BUILD)/cones.tcl \
	  $(call pnr,$(ECO2_DIR)/register_port.tcl,$(ECO2_LOGS)/7_eco.log)

# fill, final database, parasitics and drop, by the top's own final stage
$(ECO2_SUMS)/6_final.sum: $(ECO2_BUILD)/7_eco.odb $(BOYLE_DIR_SDC_FILES) $(BOYLE_DIR_SETUP) $(BOYLE_DIR_SCRIPTS)/6_final.tcl

$(ECO2_BUILD)/6_final.odb: $(ECO2_SUMS)/6_final.sum
	$(eco2_env) CORNERS="ss tt ff" FINAL_FROM=7_eco \
	  $(call pnr,$(BOYLE_DIR_SCRIPTS)/6_final.tcl,$(ECO2_LOGS)/6_final.log)

$(ECO2_BUILD)/6_final.gds: $(ECO2_BUILD)/6_final.odb $(BOYLE_DIR_BANK_GDS) flow/lib/gds_merge.py
	klayout -zz -r flow/lib/gds_merge.py -rd def_file=$(ECO2_BUILD)/6_final.def -rd top=boyle_dir \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(BOYLE_DIR_STREAM_LEFS)" \
	  -rd gds="$(BOYLE_DIR_BANK_GDS) $(wildcard $(KIT_DIR)/gds/*.gds)" -rd empty=fakeram_256x128 -rd out=$@ \
	  > $(ECO2_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO2_LOGS)/6_gds.log; exit 1; }

$(ECO2_BUILD)/boyle_dir_routed.png: $(ECO2_BUILD)/6_final.odb $(BOYLE_DIR_SCRIPTS)/picture.tcl
	$(call boyle_dir_picture,$(ECO2_BUILD)/6_final.def,$@,,400,)

$(ECO2_BUILD)/boyle_dir_eco2_cells.png: $(ECO2_BUILD)/6_final.odb $(ECO_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) EXTRA_LEFS=$(BOYLE_DIR_BANK_LEF) DEF_FILE=$(ECO2_BUILD)/6_final.def \
	  IMAGE=$@ IMAGE_WIDTH=600 IMAGE_AREA="$(ECO2_PICTURE_AREA)" HIGHLIGHT_GATES='eco2_*' \
	  HIGHLIGHT_FLOPS='u_register_port.u_core_reset.* u_register_port.settle*' \
	  openroad -gui -no_init -no_splash $(ECO_DIR)/picture.tcl > $(ECO2_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/picture.log; exit 1; }

eco2.synth: $(ECO2_BUILD)/1_synth.v
eco2.cones: $(ECO2_BUILD)/cones.tcl
eco2.edit: $(ECO2_BUILD)/7_eco.odb
eco2.final: $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.gds
eco2.pictures: $(ECO2_BUILD)/boyle_dir_routed.png $(ECO2_BUILD)/boyle_dir_eco2_cells.png

# the sign-off configuration's list of removed cells, committed with its generator
ECO2_FROZEN := signoff/boyle_dir_eco2.frozen.toml
eco2.frozen: $(ECO2_BUILD)/7_eco.odb
	python3 $(ECO_DIR)/frozen.py --removed $(ECO2_BUILD)/reports/7_eco.removed --cones $(ECO2_BUILD)/cones.txt \
	  --toml $(ECO2_FROZEN) --header $(ECO2_DIR)/frozen_header.txt

checks.frozen_list.eco2: $(ECO2_BUILD)/7_eco.odb FORCE
	@python3 $(ECO_DIR)/frozen.py --removed $(ECO2_BUILD)/reports/7_eco.removed --cones $(ECO2_BUILD)/cones.txt \
	  --toml $(ECO2_FROZEN) --header $(ECO2_DIR)/frozen_header.txt --check

# the shipped top is ECO 2's: the hand-off views and the project's checks read it
SHIPPED_BUILD := $(ECO2_BUILD)
SHIPPED_LOGS := $(ECO2_LOGS)
SHIPPED_SUMS := $(ECO2_SUMS)
shipped_env = $(eco2_env)
BOYLE_DIR_CHECK_NETLIST := $(ECO2_BUILD)/6_final.v
BOYLE_DIR_SYNTH_NETLIST := $(BOYLE_DIR_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v $(ECO2_BUILD)/1_synth.v
BOYLE_DIR_CHECK_LAYOUT := $(ECO2_BUILD)/6_final.def
BOYLE_DIR_SCAN_NETLIST := $(ECO2_BUILD)/6_final.v
BOYLE_DIR_TIMING_NETLIST := $(ECO2_BUILD)/6_final.v
BOYLE_DIR_SPEF := $(ECO2_BUILD)/6_final_%.spef
HOLD_GAP_SIGNOFF = $(SIGNOFF_OUT)/boyle_dir_eco2/timing
HOLD_GAP_BUILD := $(ECO2_BUILD)
WIRE_PLAN_SPEF = $(SIGNOFF_OUT)/boyle_dir_eco2/parasitics/SS.spef
NOTCH_TRIAL_ABSTRACT := $(ECO2_BUILD)/views/boyle_dir.lef
PARTITION_INPUTS_TOP := $(ECO2_BUILD)/6_final.odb
PARTITION_INPUTS_TOP_SIGNOFF = $(SIGNOFF_OUT)/boyle_dir_eco2

FOUR_STATE_RTL := $(ECO2_SRC)/rtl/boyle_pkg.sv \
  $(sort $(filter-out $(ECO2_SRC)/rtl/boyle_pkg.sv,$(addprefix $(ECO2_SRC)/,$(DIR_BANK_RTL) $(BOYLE_DIR_RTL))))

# the floorplan check on ECO 2's final database, whose chains the scan shift run follows
BOYLE_DIR_SCAN_CHAINS = $(CHECKS_BUILD)/boyle_dir_eco2/chains.txt
CHECKS_TOP_FINAL := checks.floorplan.eco2 checks.frozen_list checks.frozen_list.eco2 eco.equiv eco2.equiv

checks.floorplan.eco2: $(ECO2_BUILD)/6_final.odb FORCE
	@mkdir -p $(CHECKS_BUILD)/boyle_dir_eco2
	@$(call check_report,CHECK_LEVEL=boyle_dir CHECK_DESIGN=$(ECO2_BUILD)/6_final.odb EXTRA_LEFS="$(BOYLE_DIR_BANK_LEF)" \
	  CHECK_REPORT=$(CHECKS_BUILD)/boyle_dir_eco2/floorplan.txt CHECK_CHAINS=$(BOYLE_DIR_SCAN_CHAINS) \
	  $(call pnr,$(CHECKS_DIR)/check_floorplan.tcl,$(CHECKS_BUILD)/boyle_dir_eco2/floorplan.log),$(CHECKS_BUILD)/boyle_dir_eco2/floorplan.txt,$(CHECKS_BUILD)/boyle_dir_eco2/floorplan.log)

.PHONY: checks.floorplan.eco2 checks.frozen_list.eco2 eco2.frozen eco2.src eco2.synth eco2.cones eco2.edit eco2.final \
  eco2.pictures

# equivalence with the twice-patched RTL
$(eval $(call eco_equiv,eco2.equiv,$(ECO2_BUILD),$(ECO2_SRC_FILES)))
