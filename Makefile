# ============================================================================
# Makefile : build, test and sign-off targets
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        ?= build
NUM_CORES    ?= 8

export BUILD NUM_CORES

.PHONY: all test ci signoff help
all: test

include $(sort $(wildcard mk/*.mk))

help:
	@echo "test       functional sign-off groups, slice flow to placement, early checks, own checks"
	@echo "model      protocol and pipeline models (rumur)"
	@echo "signoff    every level to GDS and every sign-off check"
