# vmem build

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

# Metal-only change
ECO_DIR := $(BUILD)/eco

.PHONY: all
all: place

# Tool recipes, one fragment per step
include $(sort $(wildcard tools/*.mk))

# Project checks and models
include $(sort $(wildcard mk/*.mk))
