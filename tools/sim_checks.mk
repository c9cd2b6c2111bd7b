# gate-level netlists start from X with the kit's cell models, cell delays and timing checks off
# $(call simulate_netlist,FILELIST,TOP,LOG)
simulate_netlist = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed 1 > $(3) 2>&1
