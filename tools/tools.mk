SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
SIM_TOOL   ?= poppy
EQUIV_TOOL ?= eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis reads SYNTH_TOP, SYNTH_RTL (file list), SYNTH_SDC, SYNTH_NETLIST,
# SYNTH_STAGES, SYNTH_BLACKBOX and KIT_DIR from the environment
# $(call synthesize,LOG)
synthesize = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# as synthesize, and also reads SYNTH_LIKE (choices of an earlier run to follow) and SYNTH_CHOICES
# (where to write this run's own)
# $(call synthesize_like,LOG)
synthesize_like = $(SYNTH_TOOL) $(TOOLS_DIR)/synth_eco.tcl > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# options of the router that OpenROAD lacks, sourced by the flow library
export LAYOUT_HOOKS := $(abspath $(TOOLS_DIR)/layout_hooks.tcl)

# $(call pnr,SCRIPT,LOG)
pnr = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }

# reference netlist for the equivalence check
# $(call equiv_reference,TOP,OUT,FILES,REMOVED_PORTS,BLACKBOXES)
equiv_reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(wildcard $(KIT_DIR)/lib/ss/*.lib)) \
                  $(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(4)) -o $(2) --findings $(2).found $(3)

# $(call equiv,FOLDER,LOG): FOLDER holds job.yaml and its inputs one folder below
equiv = cd $(1) && $(EQUIV_TOOL) --config job.yaml > $(2) 2>&1 || { tail -40 $(2); exit 1; }
EQUIV_JOB := $(TOOLS_DIR)/equiv.yaml.in
EQUIV_NETLISTS_JOB := $(TOOLS_DIR)/equiv_netlists.yaml.in

comma := ,
space := $() $()

# $(call equiv_job,TEMPLATE,FOLDER,TOP,CLOCKS,CONSTANTS): CLOCKS and CONSTANTS separated by spaces
# With more than one clock the tool's pulse guard is turned off, since it gives no answer on a golden
# with several clocks.
equiv_job = libs=$$(ls $(realpath $(KIT_DIR))/lib/ss/*.lib | sed "s/.*/'&'/" | paste -sd, -); \
  sed -e "s|@LIBS@|$$libs|" -e 's|@TOP@|$(3)|g' -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(4)))|g' \
    -e 's|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(5))))|g' $(1) > $(2)/job.yaml \
  $(if $(word 2,$(4)),&& echo 'control_rule: off' >> $(2)/job.yaml)

# $(call simulate,FILELIST,TOP,SEED,LOG)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

PNR_VERSION   = $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
