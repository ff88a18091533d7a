# Simulator commands of the own checks
# scripts/own.mk includes this file and names no simulator itself.

OWN_SIM ?= poppy

# Four-state reset run: file list, report, extra options
# The kit's cell models carry timing checks that a zero-delay run must leave out.
own_reset_run = $(OWN_SIM) sim -f $(1) --top reset_x_tb --seed 1 $(3) +report=$(2)
own_reset_netlist_options := -nospecify
