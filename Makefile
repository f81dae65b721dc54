# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points of the tile
# -----------------------------------------------------------------------------
SHELL   := /bin/bash
ROOT    := $(CURDIR)
BUILD   := build
LEVELS  := gab_slice gab_drain gab_tile

.PHONY: all test model synth place signoff clean

all: place

-include flow/platform.mk
-include flow/synth.mk
-include flow/pnr.mk
-include tb/tb.mk
-include model/murphi/model.mk

clean:
	rm -rf $(BUILD)/*
