# ============================================================================
# Makefile  Albite-TCU build, simulation and implementation targets
# ============================================================================

SHELL := /bin/bash

.PHONY: all
all: sim

include $(sort $(wildcard mk/*.mk))
