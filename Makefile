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

# the README's picture, from the flow's layout image
.PHONY: picture
picture: layout-image
	convert $(BUILD)/$(DESIGN)/layout.png -resize 640x -colors 32 runs/layout_placed.png

# every stage to GDS, the whole sign-off and the project's own checks
signoff:
	$(MAKE) gds
	signoff run $(CONFIG) -D layout=$(BUILD)/$(DESIGN)/final.def
	$(MAKE) checks
