include flow/common.mk

BANK := $(BUILD)/prf_bank
TOP := $(BUILD)/prf
RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: ci compare-builds pictures all synth-bank place-bank stitch-bank route-bank views-bank check-bank synth-top place-top stitch-top route-top check-top band-tracks ci-flow signoff clean

all: check-bank check-top

# synthesis in ORFS, one level at a time
# $(1) level, $(2) its RTL
define synth_rules
$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_1_yosys_canonicalize.rtlil: FORCE
	@$$(STAGE) $(BUILD)/$(1)/stamps/canonical.sha256 --log $(BUILD)/$(1)/logs/canonical.log \
	  --inputs $(2) flow/$(1)/config.mk flow/synth.mk flow/common.mk flow/scripts/synth_blackboxes.tcl flow/scripts/synth_clock_gates.tcl \
	  --env VERILOG_FILES SDC_FILE \
	  --outputs $$@ \
	  -- $$(call ORFS,$(1)) do-yosys-canonicalize

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_1_yosys_canonicalize.rtlil FORCE
	@$$(STAGE) $(BUILD)/$(1)/stamps/synth.sha256 --log $(BUILD)/$(1)/logs/synth.log \
	  --inputs $$< flow/$(1)/config.mk flow/synth.mk flow/common.mk \
	  --outputs $$@ \
	  -- sh -c '$$(call ORFS,$(1)) do-yosys && cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@ \
	    && cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt'
endef

# physical stages in openroad, each from the previous stage's database
# $(1) level, $(2) stage, $(3) script, $(4) previous stage, $(5) more inputs, $(6) more outputs
define stage_rule
$(BUILD)/$(1)/$(2).odb: $(4) $$(VIEWS_$(1)) FORCE
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) \
	  $$(STAGE) $(BUILD)/$(1)/stamps/$(2).sha256 --log $(BUILD)/$(1)/logs/$(2).log \
	  --inputs $(4) flow/scripts/$(3).tcl flow/scripts/open.tcl flow/$(1)/settings.tcl flow/guard_bands.tcl $$(VIEWS_$(1)) $(5) \
	  --outputs $$@ $(6) \
	  -- $$(OPENROAD) flow/scripts/$(3).tcl
endef

SDC_prf_bank ?= constraints/prf_bank.sdc
SDC_prf ?= constraints/prf.sdc
BANK_VIEWS := $(BANK)/views/prf_bank.lef $(BANK)/views/prf_bank_ss.lib $(BANK)/views/prf_bank_tt.lib $(BANK)/views/prf_bank_ff.lib

# the top reads the bank's views in every stage
VIEWS_prf := $(BANK_VIEWS)
# the tree and global routing balance the banks' clock pins on their latencies,
# and the clock guard counts them into the banks' shift groups
BANK_LATENCY := $(BANK)/views/prf_bank_ss_latency.txt $(BANK)/views/prf_bank_ff_latency.txt
BANK_CLOCKS := flow/scripts/bank_clocks.tcl $(BANK_LATENCY)

$(eval $(call synth_rules,prf_bank,$(RTL)))
$(eval $(call synth_rules,prf,$(RTL)))

$(eval $(call stage_rule,prf_bank,scan,scan_swap,$(BANK)/1_synth.v,))
$(eval $(call stage_rule,prf_bank,floorplan,floorplan_bank,$(BANK)/scan.odb,))
$(eval $(call stage_rule,prf_bank,pins,pins_bank,$(BANK)/floorplan.odb,))
$(eval $(call stage_rule,prf_bank,macros,macros_bank,$(BANK)/pins.odb,))
$(eval $(call stage_rule,prf_bank,tap,tap,$(BANK)/macros.odb,))
$(eval $(call stage_rule,prf_bank,pdn,pdn_bank,$(BANK)/tap.odb,))
$(eval $(call stage_rule,prf_bank,global_place,global_place,$(BANK)/pdn.odb,$(SDC_prf_bank)))
$(eval $(call stage_rule,prf_bank,resize,resize,$(BANK)/global_place.odb,$(SDC_prf_bank)))
$(eval $(call stage_rule,prf_bank,placed,detail_place,$(BANK)/resize.odb,$(SDC_prf_bank)))
$(eval $(call stage_rule,prf_bank,cts,cts,$(BANK)/placed.odb,$(SDC_prf_bank) flow/scripts/clock_guard.tcl flow/scripts/gated_clocks.tcl))
$(eval $(call stage_rule,prf_bank,stitch,scan_stitch,$(BANK)/cts.odb,$(SDC_prf_bank),$(BANK)/scan_chains.txt))
$(eval $(call stage_rule,prf_bank,global_route,global_route,$(BANK)/stitch.odb,$(SDC_prf_bank)))
$(eval $(call stage_rule,prf_bank,detailed_route,detailed_route,$(BANK)/global_route.odb,$(SDC_prf_bank)))
$(eval $(call stage_rule,prf_bank,eco,eco,$(BANK)/detailed_route.odb,$(SDC_prf_bank) flow/scripts/clock_guard.tcl,$(BANK)/eco.spef))
$(eval $(call stage_rule,prf_bank,fill,fill,$(BANK)/eco.odb,))
$(eval $(call stage_rule,prf_bank,final,final,$(BANK)/fill.odb,flow/scripts/def_tails.py,$(BANK)/final.gds $(BANK)/final.spef $(BANK)/final.v))

$(eval $(call stage_rule,prf,scan,scan_swap,$(TOP)/1_synth.v,))
$(eval $(call stage_rule,prf,floorplan,floorplan_top,$(TOP)/scan.odb,))
$(eval $(call stage_rule,prf,pins,pins_top,$(TOP)/floorplan.odb,))
$(eval $(call stage_rule,prf,macros,macros_top,$(TOP)/pins.odb,))
$(eval $(call stage_rule,prf,tap,tap,$(TOP)/macros.odb,))
$(eval $(call stage_rule,prf,pdn,pdn_top,$(TOP)/tap.odb,flow/scripts/bump_array.tcl signoff/prf.toml))
$(eval $(call stage_rule,prf,global_place,global_place,$(TOP)/pdn.odb,$(SDC_prf)))
$(eval $(call stage_rule,prf,resize,resize,$(TOP)/global_place.odb,$(SDC_prf)))
$(eval $(call stage_rule,prf,placed,detail_place,$(TOP)/resize.odb,$(SDC_prf)))
$(eval $(call stage_rule,prf,cts,cts_top,$(TOP)/placed.odb,$(SDC_prf) $(BANK_CLOCKS) flow/scripts/clock_guard.tcl flow/scripts/gated_clocks.tcl))
$(eval $(call stage_rule,prf,stitch,scan_stitch,$(TOP)/cts.odb,$(SDC_prf) flow/scripts/bank_clocks.tcl,$(TOP)/scan_chains.txt))
$(eval $(call stage_rule,prf,global_route,global_route,$(TOP)/stitch.odb,$(SDC_prf) $(BANK_CLOCKS)))
$(eval $(call stage_rule,prf,detailed_route,detailed_route,$(TOP)/global_route.odb,$(SDC_prf)))
$(eval $(call stage_rule,prf,eco,eco,$(TOP)/detailed_route.odb,$(SDC_prf) $(BANK_LATENCY) flow/scripts/clock_guard.tcl,$(TOP)/eco.spef))
$(eval $(call stage_rule,prf,fill,fill,$(TOP)/eco.odb,))
$(eval $(call stage_rule,prf,final,final,$(TOP)/fill.odb,$(BANK)/views/prf_bank.gds flow/scripts/def_tails.py,$(TOP)/final.gds $(TOP)/final.spef $(TOP)/final.v))

# Bank views for the top, one corner a session. They come from the routed
# bank once it exists, and from the placed one before (BANK_VIEW_STAGE=placed
# forces the early views).
BANK_VIEW_STAGE ?= $(if $(wildcard $(BANK)/final.odb),final,placed)
BANK_VIEW_SPEF := $(if $(filter final,$(BANK_VIEW_STAGE)),$(BANK)/final.spef)
ifeq ($(BANK_VIEW_STAGE),final)
BANK_LAYOUT_VIEWS := $(BANK)/views/prf_bank.gds
endif

$(BANK)/views/prf_bank.lef: $(BANK)/$(BANK_VIEW_STAGE).odb FORCE
	@LEVEL=prf_bank BUILD_DIR=$(BANK) VIEW_STAGE=$(BANK_VIEW_STAGE) \
	  $(STAGE) $(BANK)/stamps/abstract.sha256 --log $(BANK)/logs/abstract.log \
	  --inputs $< flow/scripts/abstract.tcl flow/scripts/open.tcl flow/prf_bank/settings.tcl \
	  --env VIEW_STAGE --outputs $@ \
	  -- $(OPENROAD) flow/scripts/abstract.tcl

$(BANK)/views/prf_bank_%.lib: $(BANK)/$(BANK_VIEW_STAGE).odb FORCE
	@LEVEL=prf_bank BUILD_DIR=$(BANK) SDC=$(SDC_prf_bank) CORNER=$* VIEW_STAGE=$(BANK_VIEW_STAGE) \
	  $(STAGE) $(BANK)/stamps/model_$*.sha256 --log $(BANK)/logs/model_$*.log \
	  --inputs $< $(BANK_VIEW_SPEF) $(SDC_prf_bank) flow/scripts/timing_model.tcl flow/scripts/view_slews.py flow/scripts/open.tcl flow/prf_bank/settings.tcl \
	  --env CORNER VIEW_STAGE --outputs $@ $(BANK)/views/prf_bank_$*_latency.txt \
	  -- $(OPENROAD) flow/scripts/timing_model.tcl

$(BANK)/final.gds $(BANK)/final.spef: $(BANK)/final.odb
$(BANK)/scan_chains.txt: $(BANK)/stitch.odb
$(TOP)/final.gds $(TOP)/final.spef: $(TOP)/final.odb
$(TOP)/scan_chains.txt: $(TOP)/stitch.odb

$(BANK)/views/prf_bank.gds: $(BANK)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# floorplan and scan targets, on every run
CHECK = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ODB=$(2) $(OPENROAD) flow/scripts/check_floorplan.tcl

check-bank: $(BANK)/placed.odb
	@$(call CHECK,prf_bank,$<)

check-top: $(TOP)/placed.odb
	@$(call CHECK,prf,$<)

# east-west tracks against demand at cuts through the top's band
band-tracks: $(TOP)/placed.odb
	@LEVEL=prf BUILD_DIR=$(TOP) ODB=$< $(OPENROAD) flow/scripts/band_tracks.tcl

synth-bank: $(BANK)/1_synth.v
place-bank: $(BANK)/placed.odb
stitch-bank: $(BANK)/stitch.odb
route-bank: $(BANK)/final.odb
views-bank: $(BANK_VIEWS) $(BANK_LAYOUT_VIEWS)
synth-top: $(TOP)/1_synth.v
place-top: $(TOP)/placed.odb
stitch-top: $(TOP)/stitch.odb
route-top: $(TOP)/final.odb

# CI: the bank through global placement, with its floorplan check
ci-flow: $(BANK)/global_place.odb
	@PLACEMENT=global $(call CHECK,prf_bank,$<)

# layout pictures for the README and the run records
doc/images/%_placed.png: $(BUILD)/%/placed.odb flow/scripts/layout_boxes.tcl flow/scripts/layout_picture.py
	@ODB=$< BOXES=$(BUILD)/$*/placed.boxes $(OPENROAD) flow/scripts/layout_boxes.tcl > $(BUILD)/$*/logs/picture.log
	@klayout -zz -r flow/scripts/layout_picture.py -rd boxes=$(BUILD)/$*/placed.boxes -rd png=$@ \
	  -rd width=$(if $(filter prf_bank,$*),450,900) >> $(BUILD)/$*/logs/picture.log

# pictures of the final layouts, copied from the build folder
doc/images/%_final.png: $(BUILD)/%/final.png
	cp $< $@

pictures: doc/images/prf_placed.png doc/images/prf_bank_placed.png doc/images/prf_bank_final.png

# a picture of any stage's database in the build folder, such as build/prf_bank/final.png
$(BUILD)/%.png: $(BUILD)/%.odb flow/scripts/layout_boxes.tcl flow/scripts/layout_picture.py
	@ODB=$< BOXES=$(BUILD)/$*.boxes $(OPENROAD) flow/scripts/layout_boxes.tcl > $(BUILD)/$*.picture.log
	@klayout -zz -r flow/scripts/layout_picture.py -rd boxes=$(BUILD)/$*.boxes -rd png=$@ \
	  -rd width=$(if $(findstring prf_bank/,$*),450,900) >> $(BUILD)/$*.picture.log

# each stage of both levels against another build folder, by DEF, netlist and SPEF
compare-builds:
	@test -n "$(OTHER)" || { echo "compare-builds: give OTHER=BUILD_FOLDER"; exit 1; }
	@python3 flow/scripts/compare_builds.py $(BUILD) $(OTHER)

# everything that CI runs, with a closing count of passed and failed steps
ci:
	@bash flow/scripts/ci.sh

# both levels to GDS, signoff at each, and the project's own checks; hours, outside CI
signoff:
	@bash flow/scripts/signoff.sh

clean:
	rm -rf $(BANK) $(TOP)

FORCE:

include flow/checks.mk
include flow/handoff.mk
