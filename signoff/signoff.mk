SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS := 8
LEVELS := dir_bank boyle_dir

# function checks of one level, with their own output folder
signoff.function.%: FORCE
	signoff run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_$*

signoff.mutants.%: FORCE
	signoff run signoff/$*.toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants_$*

# constraints and taps before routing
signoff.early.dir_bank: $(DIR_BANK_BUILD)/3_place.odb
	signoff run signoff/dir_bank.toml --early $(DIR_BANK_BUILD)/3_place.def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/early_dir_bank

signoff.early.boyle_dir: $(BOYLE_DIR_BUILD)/1_synth.v
	signoff run signoff/boyle_dir.toml --early $(BOYLE_DIR_BUILD)/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/early_boyle_dir

# whole runs, partition first
signoff.full.%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$*

# landing gate
ci: $(addprefix signoff.function.,$(LEVELS)) $(addprefix signoff.mutants.,$(LEVELS)) dir_bank.ci checks.ci \
  $(addprefix signoff.early.,$(LEVELS))
	@echo "ci: every step passed"

.PHONY: ci
