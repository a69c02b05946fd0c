# Eider-HA build. Tool commands live in tools/tools.mk; each area adds its targets in mk/.
SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := build
THREADS ?= 4

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model sim synth floorplan place test signoff (see README)"
