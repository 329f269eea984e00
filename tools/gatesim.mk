# Gate-level simulation of the final netlists: the simulator's options beyond SIM_RUN

# The kit's cell models run without their specify blocks, so every cell has zero delay
GATESIM_OPTIONS := -nospecify

# $(call GATESIM_DEFINE,name) defines a macro for the bench
GATESIM_DEFINE = -D $(1)
