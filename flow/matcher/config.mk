# ORFS synthesis of the matcher partition

project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = sky130hd
export DESIGN_NAME = matcher
export DESIGN_NICKNAME = matcher

export VERILOG_FILES = $(project_root)/rtl/clock_gate.sv $(sort $(wildcard $(project_root)/rtl/matcher*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(project_root)/flow/matcher/matcher.sdc

# The SDC sets its period through a variable, which the flow's own search for
# -period can't read.
export ABC_CLOCK_PERIOD_IN_PS = 12475

# Keep the units as modules, so that paths and cells carry the unit's name and
# equal registers of different units are not merged.
export SYNTH_HIERARCHICAL = 1

# Stock ABC script and adder map. They meet the clock at placement with
# margin, where the delay-oriented settings (ABC_AREA, no adder map, -noabc)
# cost half as many cells again for slack the partition doesn't need.
