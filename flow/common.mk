PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# at most 8 threads in all, so two levels or two corners can run side by side
NUM_CORES ?= 4
export NUM_CORES

BUILD := build
STAGE := python3 flow/scripts/stage.py
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(PROJECT_DIR)/$(BUILD)/$(1)/orfs \
  DONT_USE_CELLS="$(DONT_USE)" \
  NUM_CORES=$(NUM_CORES)
