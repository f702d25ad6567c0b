# simulation
SIM_TOOL = poppy
SIM_THREADS = 4

# RTL and netlists take the kit's cell and macro models without their timing, and every register starts unknown.
SIM_OPTIONS = --threads $(SIM_THREADS) -nospecify +define+FUNCTIONAL

# simulate: top, sources, include folders, plusargs
simulate = $(SIM_TOOL) sim $(SIM_OPTIONS) --top $(1) $(addprefix -I ,$(3)) $(2) $(4)

# simulate with a second top beside the first: first top, second top, sources, plusargs
simulate_two_tops = $(SIM_TOOL) sim $(SIM_OPTIONS) --top $(1) --top $(2) $(3) $(4)
