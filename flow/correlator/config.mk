# ORFS synthesis of the correlator top level

project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = sky130hd
export DESIGN_NAME = correlator
export DESIGN_NICKNAME = correlator

# Every RTL file is read, the matcher's too, so that the black box below gets
# its port list from the RTL. The partition itself comes in as a hard macro.
export VERILOG_FILES = $(sort $(wildcard $(project_root)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = matcher
export SYNTH_CANONICALIZE_TCL = $(project_root)/flow/correlator/synth_blackbox.tcl
export SDC_FILE = $(project_root)/flow/correlator/correlator.sdc

# The SDC sets its period through a variable, which the flow's own search for
# -period can't read.
export ABC_CLOCK_PERIOD_IN_PS = 12475

# Keep the units as modules, so that every cell carries its unit's name for
# the region constraints, and equal registers of the four chambers are not
# merged into one.
export SYNTH_HIERARCHICAL = 1
