# vmem build

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

# The metal-only change works on a patched copy of the frozen sources
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/src

.PHONY: all
all: place

# Tool recipes, one fragment per step
include $(sort $(wildcard tools/*.mk))

# Project checks and models
include $(sort $(wildcard mk/*.mk))
