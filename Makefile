# Tuamotu-LRM build
.DEFAULT_GOAL := help

PYTHON ?= python3
BUILD := build

include $(wildcard tb/sim.mk model/model.mk flow/partition.mk flow/top.mk)

help:
	@echo "make sim TEST=workload | make model | make bank-place | make hub-place | make top-place | make ci"

.PHONY: help
