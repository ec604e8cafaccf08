# Synthesis of the patched RTL with the settings of release 1.0
# Only the source files change: they are the patched copies under the ECO's
# build folder.

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/correlator/config.mk

export VERILOG_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
