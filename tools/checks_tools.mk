# ---------------------------------------------------------------------------
# checks_tools.mk    Simulator commands of the project's own checks
# ---------------------------------------------------------------------------

# $(call simulate,TOP,MODELS,SOURCES,PLUSARGS) compiles and runs in four
# states. TOP is a module or a configuration. MODELS are cell and macro
# libraries, whose modules are never tops.
SIMULATOR = env TMPDIR=/tmp poppy sim --threads 3 --timescale 1ns/1ps

simulate         = $(SIMULATOR) --top $(1) $(addprefix +define+,$(SIM_DEFINES)) \
                   $(addprefix -v ,$(2)) $(3) $(4)

# Netlists run with zero delay, so the cells' timing checks are left out.
simulate_netlist = $(SIMULATOR) -nospecify --top $(1) $(addprefix +define+,$(SIM_DEFINES)) \
                   $(addprefix -v ,$(2)) $(3) $(4)
