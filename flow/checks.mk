# project checks that signoff does not make
.PHONY: reset-xsim hold-buffers flat-timing formal checks

reset-xsim:
	@flow/checks/reset_xsim.sh

hold-buffers:
	@flow/checks/hold_buffers.sh $(BANK)/final.odb $(TOP)/final.odb

flat-timing:
	@JOBS=$(NUM_CORES) flow/checks/flat_timing.sh $(BUILD)/signoff/prf/layout/final.v $(BUILD)/signoff/prf_bank/layout/final.v \
	  '$(BUILD)/signoff/prf/parasitics/{corner}.spef' '$(BUILD)/signoff/prf_bank/parasitics/{corner}.spef'

formal:
	@bash tests/formal/run.sh

checks: reset-xsim hold-buffers flat-timing formal

# simulations of the final netlists of both levels
.PHONY: bist-netlist scan-shift-random

bist-netlist:
	@flow/checks/bist_netlist.sh $(TOP)/final.v $(BANK)/final.v

scan-shift-random:
	@SCAN_EN=random flow/checks/scan_shift.sh $(TOP)/final.v $(BANK)/final.v $(TOP)/scan_chains.txt $(BANK)/scan_chains.txt
