# Narbonne-TME block build

SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := build

.PHONY: all
all: place

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include checks/checks.mk
