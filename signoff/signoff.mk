SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS := 8
LEVELS := dir_bank boyle_dir
GRADE_LEVELS := dir_bank_900 boyle_dir_900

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

# whole runs, each writing its figures to runs/signoff.csv
signoff.full.%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/$*

# A top's run counts each partition at the power and drop of the partition's own run, so it waits for
# that run's report on the same partition build. The partition's run is redone whenever its layout,
# views, netlist, configuration, design file, RTL or bench change, since its bench runs the whole top.
# $(call partition_signoff,LEVEL,BUILD,DESIGN FILE)
define partition_signoff
$$(BUILD)/signoff_sums/$(1).sum: $(2)/6_final.def $(2)/6_final.gds $(2)/6_final.v $(2)/1_synth.v $(2)/views/dir_bank.lef \
  $(foreach corner,ss tt ff,$(2)/views/dir_bank_$(corner).lib) signoff/$(1).toml signoff/$(1).limits.toml $(3) \
  $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*/*.sv)

$$(SIGNOFF_OUT)/$(1)/report.json: $$(BUILD)/signoff_sums/$(1).sum
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --record --out $$(SIGNOFF_OUT)/$(1)

signoff.full.$(1): $$(SIGNOFF_OUT)/$(1)/report.json ;
endef
$(eval $(call partition_signoff,dir_bank,$(DIR_BANK_BUILD),designs/dir_bank.json))
$(eval $(call partition_signoff,dir_bank_900,$(BUILD)/dir_bank_900,$(BUILD)/grade900/dir_bank.json))

signoff.full.boyle_dir: $(SIGNOFF_OUT)/dir_bank/report.json
signoff.full.boyle_dir_900: $(SIGNOFF_OUT)/dir_bank_900/report.json

# the grade's configurations read the bench and RTL of its copy, and their layouts from its own make
signoff.function.dir_bank_900 signoff.function.boyle_dir_900 signoff.mutants.dir_bank_900 \
  signoff.mutants.boyle_dir_900: grade900.grade.src
signoff.full.boyle_dir_900: grade900.grade.src

signoff.early.dir_bank_900: grade900.dir_bank.place
	signoff run signoff/dir_bank_900.toml --early $(BUILD)/dir_bank_900/3_place.def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/early_dir_bank_900

signoff.early.boyle_dir_900: grade900.boyle_dir.synth
	signoff run signoff/boyle_dir_900.toml --early $(BUILD)/boyle_dir_900/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/early_boyle_dir_900

# landing gate: every step runs, and the count of passed and failed steps closes the log
CI_STEPS := $(addprefix signoff.function.,$(LEVELS)) dir_bank.ci checks.ci $(addprefix signoff.early.,$(LEVELS)) \
  $(addprefix signoff.mutants.,$(LEVELS) $(GRADE_LEVELS)) checks.recall_wrap $(addprefix signoff.function.,$(GRADE_LEVELS)) \
  grade900.dir_bank.ci $(addprefix signoff.early.,$(GRADE_LEVELS))
CI_LOGS := $(BUILD)/ci

# sign-off jobs of each step while the steps run side by side
# The mutant runs of the tops are the longest steps, so they keep the most.
CI_JOBS.signoff.function.dir_bank := 2
CI_JOBS.signoff.function.boyle_dir := 2
CI_JOBS.signoff.mutants.dir_bank := 3
CI_JOBS.signoff.mutants.boyle_dir := 5
CI_JOBS.signoff.mutants.dir_bank_900 := 3
CI_JOBS.signoff.mutants.boyle_dir_900 := 5
CI_JOBS.signoff.early.dir_bank := 3
CI_JOBS.signoff.early.boyle_dir := 3
CI_JOBS.signoff.function.dir_bank_900 := 2
CI_JOBS.signoff.function.boyle_dir_900 := 2
CI_JOBS.signoff.early.dir_bank_900 := 3
CI_JOBS.signoff.early.boyle_dir_900 := 3

# The partition's flow, the floorplan check and the early runs share the kit, the netlists and the
# placement, so they run one after another in their old order.
ci.step.checks.ci: | ci.step.dir_bank.ci
ci.step.signoff.early.dir_bank: | ci.step.checks.ci
ci.step.signoff.early.boyle_dir: | ci.step.signoff.early.dir_bank

# The grade's partition flow starts once the kit is in place, and its early runs follow it in turn.
ci.step.grade900.dir_bank.ci: | ci.step.dir_bank.ci
ci.step.signoff.early.dir_bank_900: | ci.step.grade900.dir_bank.ci
ci.step.signoff.early.boyle_dir_900: | ci.step.signoff.early.dir_bank_900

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

# Both products from a clean checkout: the 800 MHz levels and the 900 MHz grade's levels to GDS, each
# with its hand-off views, then the command at each shipped level and the project checks. The products run side by side after the kit is copied, each with half the sign-off
# jobs and its steps in order, and each writes its own log.
SIGNOFF_STEPS.800 := handoff signoff.full.dir_bank signoff.full.boyle_dir handoff.check checks
SIGNOFF_STEPS.900 := grade900.handoff signoff.full.dir_bank_900 signoff.full.boyle_dir_900 grade900.handoff.check \
  grade900.grade.checks
SIGNOFF_PRODUCT_JOBS := 7

signoff.product.%: FORCE
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS.$*); do \
	  echo "signoff $*: $$step"; \
	  if $(MAKE) -k --no-print-directory $$step SIGNOFF_JOBS=$(SIGNOFF_PRODUCT_JOBS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff $*: $$step FAILED"; fi; \
	done; \
	echo "signoff $*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff: kit
	@mkdir -p $(BUILD)/signoff_logs
	@status=0; \
	for product in 800 900; do \
	  ( MAKEFLAGS='$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))' $(MAKE) --no-print-directory signoff.product.$$product \
	    > $(BUILD)/signoff_logs/$$product.log 2>&1; echo $$? > $(BUILD)/signoff_logs/$$product.status ) & \
	done; \
	wait; \
	for product in 800 900; do \
	  echo "signoff: product $$product"; cat $(BUILD)/signoff_logs/$$product.log; \
	  [ "$$(cat $(BUILD)/signoff_logs/$$product.status)" = 0 ] || status=1; \
	done; \
	grep -h '^signoff [0-9]*: [0-9]* passed' $(BUILD)/signoff_logs/800.log $(BUILD)/signoff_logs/900.log; \
	exit $$status

.PHONY: signoff kit
