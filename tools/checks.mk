# ==============================================================
# checks.mk
# Project checks that run on poppy
# ==============================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: xcheck

# --------------------------------------------------------------
# Unknown control outputs after reset
# --------------------------------------------------------------
xcheck:
	bash $(CHECKS_ROOT)/tools/xcheck.sh
