SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN := harleston_ssa
CONFIG := signoff/$(DESIGN).toml
BUILD := build

-include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include model/model.mk
-include scripts/checks.mk

.PHONY: help ci bench early lint signoff

help:
	@echo "make ci        what continuous integration runs"
	@echo "make bench     lock, design and bench checks of the sign-off"
	@echo "make signoff   every level from a clean checkout, then the whole sign-off"
	@echo "make views     hand-off views of the final layout (GDS, LEF, Liberty, netlists, SPEF, SDC)"

bench:
	signoff run $(CONFIG) --only lock,design,bench

ci:
	scripts/ci.sh

# the README's picture, from the routed layout or else the placed one
.PHONY: picture
picture: PICTURE_DEF = $(firstword $(wildcard $(FLOW_BUILD)/routed.def $(FLOW_BUILD)/placed.def))
picture:
	test -n "$(PICTURE_DEF)"
	scripts/layout_picture.py --def $(PICTURE_DEF) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --output runs/layout.png

# every stage to GDS, the whole sign-off and the project's own checks
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) gds
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D layout=$(BUILD)/$(DESIGN)/final.def $(SIGNOFF_ARGS) || status=$$?; \
	  $(MAKE) -k checks || status=1; exit $$status
