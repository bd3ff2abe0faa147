# LAYOUT SCRIPTS
# A script of OpenROAD commands in a session of the router, with its inputs in the environment.
# $(call pnr_script,script,log,variables)
pnr_script = $(3) $(PNR_EXE) -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); false)

# CROSSTALK CURES
# The router's repair also buffers nets against crosstalk from their neighbours, which no limit
# asks for. Between the partitions that put about 19,000 buffers on the spine, so the cures are
# turned off ahead of the placement repair, and the database keeps that for later stages.
TOP_RESIZE_TCL := tools/top_resize.tcl
