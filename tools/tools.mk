# -----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout, simulation and equivalence tools
# -----------------------------------------------------------------------------

# Synthesis
SYNTH        ?= gatesyn

# Place and route (takes OpenROAD's Tcl)
PNR          ?= laypnr
PNR_FLAGS    ?= -exit -no_init

# Simulation
SIM          ?= poppy
SIM_RUN      ?= $(SIM) sim

# Equivalence
EQUIV        ?= eqcheck

# Pictures and timing outside the layout tool
OPENROAD     ?= openroad
