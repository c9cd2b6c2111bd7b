SPINE12_LINKS := flow/trials/spine12_links
SPINE12_LINKS_SRC := $(BUILD)/trial_spine12_links/src

# the copy's flow with the trial settings, in the copy's own build folder
spine12_links_make = $(MAKE) --no-print-directory -C $(SPINE12_LINKS_SRC) BUILD=build THREADS=$(THREADS) \
  DIR_BANK_TRIAL=$(SPINE12_LINKS)/dir_bank.tcl BOYLE_DIR_TRIAL=$(SPINE12_LINKS)/boyle_dir.tcl

# copy of the committed files with the RTL patch applied
# The copy's build folder is kept, so the stamps rerun only the stages whose inputs the patch or the
# settings change. The ceiling keeps git from taking a repository above the copy for its own.
trial.spine12_links.src:
	mkdir -p $(SPINE12_LINKS_SRC)
	find $(SPINE12_LINKS_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive --format=tar HEAD | tar -x -C $(SPINE12_LINKS_SRC)
	cd $(SPINE12_LINKS_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) \
	  git apply --allow-empty --verbose $(SPINE12_LINKS)/rtl.patch

# partition floorplan and the top floorplan on the partition's abstract from that floorplan
trial.spine12_links.dry: trial.spine12_links.src
	$(spine12_links_make) DIR_BANK_VIEW_FROM=2_floorplan dir_bank.floorplan boyle_dir.floorplan

# partition to its final layout and views
trial.spine12_links.bank: trial.spine12_links.src
	$(spine12_links_make) dir_bank.final

# top synthesis, floorplan and placement with its global route check
trial.spine12_links.top: trial.spine12_links.bank
	$(spine12_links_make) boyle_dir.place

trial.spine12_links.picture: trial.spine12_links.top
	$(spine12_links_make) build/boyle_dir/boyle_dir_placed.png

trial.spine12_links: trial.spine12_links.picture

.PHONY: trial.spine12_links trial.spine12_links.src trial.spine12_links.dry trial.spine12_links.bank \
  trial.spine12_links.top trial.spine12_links.picture
