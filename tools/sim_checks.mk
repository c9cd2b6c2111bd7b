# gate-level netlists start from X with the kit's cell models, cell delays and timing checks off
# $(call simulate_netlist,FILELIST,TOP,LOG)
simulate_netlist = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# a testbench with defines and plusargs of its own, on two threads
# $(call simulate_bench,FILELIST,TOP,SEED,DEFINES,PLUSARGS,LOG)
simulate_bench = $(SIM_TOOL) sim --threads 2 --build-threads 2 -f $(1) --top $(2) --seed $(3) \
  $(addprefix +define+,$(4)) $(addprefix +,$(5)) > $(6) 2>&1

# timed netlist runs: delays of one SDF triple on one scope, timing checks reported but never made X
# $(call simulate_timed,FILELIST,TOP,SCOPE,SDF,TRIPLE,CHECKS_REPORT,PLUSARGS,LOG)
simulate_timed = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads 1 -sdf $(5):$(3)=$(4) \
  -tchk_report $(6) $(7) > $(8) 2>&1
