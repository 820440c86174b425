# Simulator command lines for the project's checks

SIM ?= poppy
THREADS ?= 2

# RTL runs, in four states from power-on
CHECK_SIM_RTL = $(SIM) sim --threads $(THREADS)

# Netlist runs, on the kit's cell models without their timing blocks
CHECK_SIM_NETLIST = $(SIM) sim --threads $(THREADS) -nospecify

# Options
check_sim_library = $(addprefix -v ,$(1))
check_sim_top = --top $(1)
check_sim_define = +define+$(1)
