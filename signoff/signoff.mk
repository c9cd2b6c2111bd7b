SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS := 8
LEVELS := dir_bank boyle_dir

# function checks of one level, each with its own output folder
signoff.function.%: FORCE
	signoff run signoff/$*.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_$*

signoff.mutants.%: FORCE
	signoff run signoff/$*.toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants_$*

# constraints and taps before routing
signoff.early.dir_bank: $(DIR_BANK_BUILD)/3_place.odb
	signoff run signoff/dir_bank.toml --early $(DIR_BANK_BUILD)/3_place.def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/early_dir_bank

signoff.early.boyle_dir: $(BOYLE_DIR_BUILD)/1_synth.v
	signoff run signoff/boyle_dir.toml --early $(BOYLE_DIR_BUILD)/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/early_boyle_dir

# whole runs, partition first, each writing its figures to runs/signoff.csv
signoff.full.%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/$*

# landing gate: every step runs, and the count of passed and failed steps closes the log
CI_STEPS := $(addprefix signoff.function.,$(LEVELS)) dir_bank.ci checks.ci $(addprefix signoff.early.,$(LEVELS)) \
  $(addprefix signoff.mutants.,$(LEVELS))

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci

# both levels from a clean checkout to GDS, then the command at each level and the project checks
SIGNOFF_STEPS := signoff.full.dir_bank signoff.full.boyle_dir handoff.check checks

signoff: handoff
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) -k --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff
