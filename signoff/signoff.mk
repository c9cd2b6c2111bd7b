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

# the ECO's configuration reads the bench and RTL of the patched copy
signoff.function.boyle_dir_eco signoff.mutants.boyle_dir_eco signoff.full.boyle_dir_eco: eco.src
signoff.function.boyle_dir_eco2 signoff.mutants.boyle_dir_eco2 signoff.full.boyle_dir_eco2: eco2.src

# landing gate: every step runs, and the count of passed and failed steps closes the log
CI_STEPS := $(addprefix signoff.function.,$(LEVELS) boyle_dir_eco boyle_dir_eco2) dir_bank.ci checks.ci \
  $(addprefix signoff.early.,$(LEVELS)) $(addprefix signoff.mutants.,$(LEVELS)) checks.recall_wrap
CI_LOGS := $(BUILD)/ci

# sign-off jobs of each step while the steps run side by side
# The mutant runs of the top are the longest step, so they keep the full count.
CI_JOBS.signoff.function.dir_bank := 2
CI_JOBS.signoff.function.boyle_dir := 2
CI_JOBS.signoff.function.boyle_dir_eco := 2
CI_JOBS.signoff.function.boyle_dir_eco2 := 2
CI_JOBS.signoff.mutants.dir_bank := 4
CI_JOBS.signoff.mutants.boyle_dir := 8
CI_JOBS.signoff.early.dir_bank := 3
CI_JOBS.signoff.early.boyle_dir := 3

# The partition's flow, the floorplan check and the early runs share the kit, the netlists and the
# placement, so they run one after another in their old order.
ci.step.checks.ci: | ci.step.dir_bank.ci
ci.step.signoff.early.dir_bank: | ci.step.checks.ci
ci.step.signoff.early.boyle_dir: | ci.step.signoff.early.dir_bank

# Both ECO copies are deleted and extracted again at every call, so the wrap check waits for the
# function checks that read them.
ci.step.checks.recall_wrap: | ci.step.signoff.function.boyle_dir_eco ci.step.signoff.function.boyle_dir_eco2

# Each step's own make is kept off the jobserver, so that it runs serially and its log reads in order.
ci.step.%: FORCE
	@start=$$(date +%s); \
	if MAKEFLAGS='$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))' $(MAKE) --no-print-directory $* \
	  $(if $(CI_JOBS.$*),SIGNOFF_JOBS=$(CI_JOBS.$*)) > $(CI_LOGS)/$*.log 2>&1; \
	then result=passed; else result=FAILED; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_LOGS)/$*.result; \
	echo "ci: $* $$result in $$seconds s"

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) -j $(words $(CI_STEPS)) --no-print-directory $(addprefix ci.step.,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=FAILED; seconds=unknown; \
	  [ -f $(CI_LOGS)/$$step.result ] && read -r result seconds < $(CI_LOGS)/$$step.result; \
	  echo "ci: $$step ($$seconds s)"; \
	  cat $(CI_LOGS)/$$step.log 2>/dev/null || echo "ci: $$step left no log"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci

# both levels from a clean checkout to GDS, the ECO on the top, then the command at each shipped level
# and the project checks
SIGNOFF_STEPS := signoff.full.dir_bank signoff.full.boyle_dir_eco2 signoff.function.boyle_dir_eco handoff.check checks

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
