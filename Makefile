# Reduction engine: RTL to GDS for the slice and the top

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export THREADS

LEVELS := reduction_slice reduction_engine

.PHONY: all cells synth floorplan place test model signoff clean

all: place

include flow/synth.mk
include flow/physical.mk
-include murphi/model.mk

clean:
	rm -rf $(BUILD)/*
