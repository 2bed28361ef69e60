export DESIGN_NAME = prf
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/prf.sdc
export SYNTH_HDL_FRONTEND = slang

# the bank is hardened on its own and placed four times
export SYNTH_BLACKBOXES = prf_bank

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# slang resolves every module in the bank's RTL too, so the bank's macro
# must be known here, although only its black box is kept
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

include $(PROJECT_DIR)/flow/synth.mk
