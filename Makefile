# Rockslide-VLSU build

.DELETE_ON_ERROR:
.SUFFIXES:
SHELL := /bin/bash

.PHONY: all
all: synth

include tools/tools.mk
include mk/content.mk
include mk/design.mk
include mk/grade.mk
include mk/kit.mk
include mk/synth.mk
include mk/flow.mk
include mk/handoff.mk
include mk/sim.mk
include mk/signoff.mk
include mk/check.mk
include mk/ci.mk
include mk/gatesim.mk
include mk/flat.mk
include mk/targets.mk

# Murphi models of the ordering rules, outside CI
.PHONY: model
model:
	$(MAKE) -C model

.PHONY: versions
versions:
	@$(TOOL_VERSIONS)

.PHONY: clean
clean:
	rm -rf build/vlsu build/vlsu_bank build/vlsu_1066 build/vlsu_bank_1066 build/sim build/signoff
