# Sweetgale-WBL build. Every result lands under build/, which may be a link to a cache folder.

BUILD ?= build
THREADS ?= 8
export BUILD THREADS

.PHONY: all bench model flow lane top signoff clean

all: flow

include mk/model.mk
include mk/flow.mk
include mk/checks.mk
include mk/handoff.mk
include mk/bench.mk
include mk/unit.mk

clean:
	rm -rf $(BUILD)/*
