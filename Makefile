# vmem build

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

.PHONY: all
all: place

# Tool recipes, one fragment per step
include $(sort $(wildcard tools/*.mk))

# Project checks and models
include $(sort $(wildcard mk/*.mk))
