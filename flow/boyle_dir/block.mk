BOYLE_DIR_BUILD ?= $(BUILD)/boyle_dir
BOYLE_DIR_SOURCE ?=
BOYLE_DIR_RTL ?= $(addprefix $(BOYLE_DIR_SOURCE),rtl/boyle_pkg.sv $(sort $(wildcard rtl/top/*.sv)) rtl/clock_gate.sv \
                 rtl/sync_2ff.sv rtl/reset_sync.sv rtl/dir_bank.sv rtl/boyle_dir.sv)
BOYLE_DIR_SDC ?= constraints/boyle_dir.func.sdc
BOYLE_DIR_SHIFT_SDC ?= constraints/boyle_dir.shift.sdc
BOYLE_DIR_VIEWS_SDC ?= constraints/boyle_dir.views.sdc
BOYLE_DIR_SDC_FILES := $(BOYLE_DIR_SDC) constraints/boyle_dir.ports.tcl
BOYLE_DIR_SCRIPTS := flow/boyle_dir
BOYLE_DIR_LOGS := $(BOYLE_DIR_BUILD)/logs
BOYLE_DIR_SUMS := $(BOYLE_DIR_BUILD)/sums
BOYLE_DIR_TRIAL ?=
BOYLE_DIR_SETUP := $(BOYLE_DIR_SCRIPTS)/setup.tcl $(FLOW_LIB) $(BOYLE_DIR_TRIAL)

# partition views from its own flow
BOYLE_DIR_BANK_LEF ?= $(DIR_BANK_BUILD)/views/dir_bank.lef
BOYLE_DIR_BANK_LIB ?= $(DIR_BANK_BUILD)/views/dir_bank_ss.lib
BOYLE_DIR_BANK_LIB_FF ?= $(DIR_BANK_BUILD)/views/dir_bank_ff.lib
BOYLE_DIR_BANK_LIB_TT ?= $(DIR_BANK_BUILD)/views/dir_bank_tt.lib
BOYLE_DIR_BANK_GDS ?= $(DIR_BANK_BUILD)/6_final.gds

boyle_dir_env = LEVEL=boyle_dir BUILD_DIR=$(BOYLE_DIR_BUILD) SDC_FILE=$(BOYLE_DIR_SDC) LAYOUT_TRIAL=$(BOYLE_DIR_TRIAL) \
  EXTRA_LEFS=$(BOYLE_DIR_BANK_LEF) EXTRA_LIBS_SS=$(BOYLE_DIR_BANK_LIB) EXTRA_LIBS_FF=$(BOYLE_DIR_BANK_LIB_FF) \
  EXTRA_LIBS_TT=$(BOYLE_DIR_BANK_LIB_TT)

# synthesis, partitions as black boxes
$(BOYLE_DIR_SUMS)/1_synth.sum: $(BOYLE_DIR_RTL) $(BOYLE_DIR_SDC_FILES) $(TOOLS_DIR)/synth.tcl $(KIT)

$(BOYLE_DIR_BUILD)/1_synth.v: $(BOYLE_DIR_SUMS)/1_synth.sum
	@mkdir -p $(BOYLE_DIR_LOGS)
	printf '%s\n' $(BOYLE_DIR_RTL) > $(BOYLE_DIR_BUILD)/rtl.f
	rm -rf $(BOYLE_DIR_BUILD)/1_synth_stages
	env SYNTH_TOP=boyle_dir SYNTH_RTL=$(BOYLE_DIR_BUILD)/rtl.f SYNTH_SDC=$(BOYLE_DIR_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_BLACKBOX=dir_bank SYNTH_STAGES=$(BOYLE_DIR_BUILD)/1_synth_stages \
	  $(call synthesize,$(BOYLE_DIR_LOGS)/1_synth.log)

# floorplan, partitions, pins, taps and power grid
$(BOYLE_DIR_SUMS)/2_floorplan.sum: $(BOYLE_DIR_BUILD)/1_synth.v $(BOYLE_DIR_SDC_FILES) $(BOYLE_DIR_SETUP) \
  $(BOYLE_DIR_BANK_LEF) $(BOYLE_DIR_SCRIPTS)/2_floorplan.tcl $(BOYLE_DIR_SCRIPTS)/pdn.tcl

$(BOYLE_DIR_BUILD)/2_floorplan.odb: $(BOYLE_DIR_SUMS)/2_floorplan.sum
	@mkdir -p $(BOYLE_DIR_LOGS)
	$(boyle_dir_env) $(call pnr,$(BOYLE_DIR_SCRIPTS)/2_floorplan.tcl,$(BOYLE_DIR_LOGS)/2_floorplan.log)

# placement and channel congestion
$(BOYLE_DIR_SUMS)/3_place.sum: $(BOYLE_DIR_BUILD)/2_floorplan.odb $(BOYLE_DIR_SDC_FILES) $(BOYLE_DIR_SETUP) \
  $(BOYLE_DIR_BANK_LIB) $(BOYLE_DIR_BANK_LIB_FF) $(BOYLE_DIR_BANK_LIB_TT) $(BOYLE_DIR_SCRIPTS)/3_place.tcl \
  $(BOYLE_DIR_SCRIPTS)/wire_plan.tcl

$(BOYLE_DIR_BUILD)/3_place.odb: $(BOYLE_DIR_SUMS)/3_place.sum
	$(boyle_dir_env) CORNERS="ss ff" $(call pnr,$(BOYLE_DIR_SCRIPTS)/3_place.tcl,$(BOYLE_DIR_LOGS)/3_place.log)

# clock tree
$(BOYLE_DIR_SUMS)/4_cts.sum: $(BOYLE_DIR_BUILD)/3_place.odb $(BOYLE_DIR_SDC_FILES) $(BOYLE_DIR_SETUP) \
  $(BOYLE_DIR_SCRIPTS)/4_cts.tcl

$(BOYLE_DIR_BUILD)/4_cts.odb: $(BOYLE_DIR_SUMS)/4_cts.sum
	$(boyle_dir_env) CORNERS="ss ff" $(call pnr,$(BOYLE_DIR_SCRIPTS)/4_cts.tcl,$(BOYLE_DIR_LOGS)/4_cts.log)

# routing
$(BOYLE_DIR_SUMS)/5_route.sum: $(BOYLE_DIR_BUILD)/4_cts.odb $(BOYLE_DIR_SDC_FILES) $(BOYLE_DIR_SETUP) \
  $(BOYLE_DIR_SCRIPTS)/5_route.tcl

$(BOYLE_DIR_BUILD)/5_route.odb: $(BOYLE_DIR_SUMS)/5_route.sum
	$(boyle_dir_env) CORNERS="ss ff" $(call pnr,$(BOYLE_DIR_SCRIPTS)/5_route.tcl,$(BOYLE_DIR_LOGS)/5_route.log)

# fill, final database and parasitics, from the repair round after routing or from the routed stage
# The routed stage met hold at FF on its estimates but missed it by 3.6 ps after extraction, so the
# final stage reads the repair round.
BOYLE_DIR_FINAL_FROM ?= 6_eco
$(BOYLE_DIR_SUMS)/6_final.sum: $(BOYLE_DIR_BUILD)/$(BOYLE_DIR_FINAL_FROM).odb $(BOYLE_DIR_SDC_FILES) $(BOYLE_DIR_SETUP) \
  $(BOYLE_DIR_SCRIPTS)/6_final.tcl

$(BOYLE_DIR_BUILD)/6_final.odb: $(BOYLE_DIR_SUMS)/6_final.sum
	$(boyle_dir_env) CORNERS="ss tt ff" FINAL_FROM=$(BOYLE_DIR_FINAL_FROM) \
	  $(call pnr,$(BOYLE_DIR_SCRIPTS)/6_final.tcl,$(BOYLE_DIR_LOGS)/6_final.log)

# stream, merged by KLayout with the partition's own stream
BOYLE_DIR_STREAM_LEFS = $(DIR_BANK_STREAM_LEFS) $(BOYLE_DIR_BANK_LEF)
$(BOYLE_DIR_BUILD)/6_final.gds: $(BOYLE_DIR_BUILD)/6_final.odb $(BOYLE_DIR_BANK_GDS) flow/lib/gds_merge.py
	klayout -zz -r flow/lib/gds_merge.py -rd def_file=$(BOYLE_DIR_BUILD)/6_final.def -rd top=boyle_dir \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(BOYLE_DIR_STREAM_LEFS)" \
	  -rd gds="$(BOYLE_DIR_BANK_GDS) $(wildcard $(KIT_DIR)/gds/*.gds)" -rd empty=fakeram_256x128 -rd out=$@ \
	  > $(BOYLE_DIR_LOGS)/6_gds.log 2>&1 || { tail -20 $(BOYLE_DIR_LOGS)/6_gds.log; exit 1; }

# timing repair round on the routed layout, with its own extracted parasitics
$(BOYLE_DIR_SUMS)/6_eco.sum: $(BOYLE_DIR_BUILD)/5_route.odb $(BOYLE_DIR_SDC_FILES) $(BOYLE_DIR_SETUP) \
  $(BOYLE_DIR_BANK_LIB_TT) $(BOYLE_DIR_SCRIPTS)/eco.tcl $(BOYLE_DIR_SCRIPTS)/wire_plan.tcl

$(BOYLE_DIR_BUILD)/6_eco.odb: $(BOYLE_DIR_SUMS)/6_eco.sum
	$(boyle_dir_env) CORNERS="ss tt ff" $(call pnr,$(BOYLE_DIR_SCRIPTS)/eco.tcl,$(BOYLE_DIR_LOGS)/6_eco.log)

# bump feed points for the sign-off drop analysis, committed with this generator
$(BOYLE_DIR_SCRIPTS)/bumps.toml: $(BOYLE_DIR_BUILD)/2_floorplan.odb $(BOYLE_DIR_SCRIPTS)/bumps.tcl
	$(boyle_dir_env) BUMPS_FILE=$@ $(call pnr,$(BOYLE_DIR_SCRIPTS)/bumps.tcl,$(BOYLE_DIR_LOGS)/bumps.log)

# pictures, drawn from the DEF by OpenROAD
boyle_dir_picture = QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) EXTRA_LEFS=$(BOYLE_DIR_BANK_LEF) \
  DEF_FILE=$(1) IMAGE=$(2) IMAGE_WIDTH=$(4) HIDE_LAYERS="$(3)" IMAGE_AREA="$(5)" \
  openroad -no_init -no_splash -exit $(BOYLE_DIR_SCRIPTS)/picture.tcl > $(BOYLE_DIR_LOGS)/picture.log 2>&1 \
  || { tail -20 $(BOYLE_DIR_LOGS)/picture.log; exit 1; }

$(BOYLE_DIR_BUILD)/boyle_dir_floorplan.png: $(BOYLE_DIR_BUILD)/2_floorplan.odb $(BOYLE_DIR_SCRIPTS)/picture.tcl
	$(call boyle_dir_picture,$(BOYLE_DIR_BUILD)/2_floorplan.def,$@,,420,)

$(BOYLE_DIR_BUILD)/boyle_dir_placed.png: $(BOYLE_DIR_BUILD)/3_place.odb $(BOYLE_DIR_SCRIPTS)/picture.tcl
	$(call boyle_dir_picture,$(BOYLE_DIR_BUILD)/3_place.def,$@,M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6,700,0 150 140 330)

$(BOYLE_DIR_BUILD)/boyle_dir_routed.png: $(BOYLE_DIR_BUILD)/6_final.odb $(BOYLE_DIR_SCRIPTS)/picture.tcl
	$(call boyle_dir_picture,$(BOYLE_DIR_BUILD)/6_final.def,$@,,400,)

boyle_dir.synth: $(BOYLE_DIR_BUILD)/1_synth.v
boyle_dir.floorplan: $(BOYLE_DIR_BUILD)/2_floorplan.odb
boyle_dir.place: $(BOYLE_DIR_BUILD)/3_place.odb
boyle_dir.cts: $(BOYLE_DIR_BUILD)/4_cts.odb
boyle_dir.route: $(BOYLE_DIR_BUILD)/5_route.odb
boyle_dir.eco: $(BOYLE_DIR_BUILD)/6_eco.odb
boyle_dir.final: $(BOYLE_DIR_BUILD)/6_final.odb $(BOYLE_DIR_BUILD)/6_final.gds
boyle_dir.pictures: $(BOYLE_DIR_BUILD)/boyle_dir_floorplan.png $(BOYLE_DIR_BUILD)/boyle_dir_placed.png \
  $(BOYLE_DIR_BUILD)/boyle_dir_routed.png
boyle_dir.bumps: $(BOYLE_DIR_SCRIPTS)/bumps.toml

clean-boyle_dir:
	rm -rf $(BOYLE_DIR_BUILD)

.PHONY: boyle_dir.synth boyle_dir.floorplan boyle_dir.place boyle_dir.cts boyle_dir.route boyle_dir.eco boyle_dir.final boyle_dir.pictures boyle_dir.bumps clean-boyle_dir
