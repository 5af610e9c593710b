SHELL := /bin/bash
.DEFAULT_GOAL := place

include flow/flow.mk
include ci.mk
include signoff.mk
include handoff.mk
