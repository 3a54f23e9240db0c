# Solwezi-HPM build
# Tool commands and their rules live in tools/*.mk.

PROJECT := $(CURDIR)
BUILD := build
THREADS ?= 4

.PHONY: all lint bench model kit synth place early check ci signoff clean

all: place

include tools/tools.mk
-include tools/sim.mk
-include tools/synth.mk
-include tools/layout.mk
-include model/murphi/model.mk

clean:
	rm -rf $(BUILD)/*
