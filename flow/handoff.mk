# hand-off views of both levels, from their final files into build/handoff/

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_INPUT_LIST := $(HANDOFF_WORK)/inputs.sha256
HANDOFF_LEVELS := prf prf_bank
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func bist shift capture

# The layout stages are no prerequisites here, because their rules would
# rebuild them. Each step names its final files to stage.py, which reruns it
# when their content changes, and the input list stops first on a missing one.
HANDOFF_FINAL_prf := $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP)/scan_chains.txt
HANDOFF_FINAL_prf_bank := $(BANK)/final.odb $(BANK)/final.gds $(BANK)/final.v $(BANK)/final.spef $(BANK)/scan_chains.txt
HANDOFF_BANK_VIEWS := $(BANK_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(BANK)/views/prf_bank_$(corner)_latency.txt)
# the functional peak's drop, from each level's sign-off run
HANDOFF_SIGNOFF_prf := $(foreach net,VDD VSS,$(BUILD)/signoff/prf/ir/$(net).voltage.csv) $(BUILD)/signoff/prf/report.json
HANDOFF_SIGNOFF_prf_bank := $(foreach net,VDD VSS,$(BUILD)/signoff/prf_bank/ir/$(net).voltage.csv) $(BUILD)/signoff/prf_bank/report.json
HANDOFF_FINAL := $(HANDOFF_FINAL_prf) $(HANDOFF_FINAL_prf_bank) $(HANDOFF_BANK_VIEWS) \
  $(HANDOFF_SIGNOFF_prf) $(HANDOFF_SIGNOFF_prf_bank)

# as flow/prf/settings.tcl and flow/prf_bank/settings.tcl
HANDOFF_BUILD_prf := $(TOP)
HANDOFF_BUILD_prf_bank := $(BANK)
HANDOFF_SUPPLY_LAYER_prf := M9
HANDOFF_SUPPLY_LAYER_prf_bank := M6
HANDOFF_TOP_LAYER_prf := M7
HANDOFF_TOP_LAYER_prf_bank := M6
# IR shares at 1.25 times the power, from the Specification
HANDOFF_IR_SHARE_prf := 2.25
HANDOFF_IR_SHARE_prf_bank := 0.75
HANDOFF_IR_BIN_prf := 2.5
HANDOFF_IR_BIN_prf_bank := 1

HANDOFF_STAGE = $(STAGE) $(HANDOFF_WORK)/stamps/$(1).sha256 --log $(HANDOFF_WORK)/logs/$(1).log
HANDOFF_OPEN := flow/scripts/open.tcl flow/prf/settings.tcl flow/prf_bank/settings.tcl
HANDOFF_VIEWS_TCL := flow/scripts/handoff_open.tcl $(HANDOFF_OPEN)

HANDOFF_OUTPUTS :=

.PHONY: handoff handoff-pictures

handoff: $(HANDOFF)/manifest.txt

$(HANDOFF_INPUT_LIST): FORCE
	@bash flow/scripts/handoff_inputs.sh $@ $(HANDOFF_FINAL)

# layout, netlists, parasitics, constraints and chains of one level
# $(1) level
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_INPUT_LIST)
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_BUILD_$(1))/final.gds $$@

$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $(HANDOFF_INPUT_LIST)
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_BUILD_$(1))/scan_chains.txt $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_INPUT_LIST) FORCE
	@mkdir -p $$(dir $$@)
	@LEVEL=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) OUT=$(HANDOFF)/$(1) \
	  $$(call HANDOFF_STAGE,$(1)_netlists) \
	  --inputs $(HANDOFF_BUILD_$(1))/final.odb flow/scripts/handoff_netlists.tcl $(HANDOFF_OPEN) \
	  --outputs $$@ $(HANDOFF)/$(1)/$(1)_physical.v \
	  -- $$(OPENROAD) flow/scripts/handoff_netlists.tcl

$(HANDOFF)/$(1)/$(1)_nominal.spef: $(HANDOFF_INPUT_LIST) FORCE
	@mkdir -p $$(dir $$@)
	@$$(call HANDOFF_STAGE,$(1)_spef) \
	  --inputs $(PLATFORM_DIR)/rcx_patterns.rules $(HANDOFF_BUILD_$(1))/final.spef flow/scripts/handoff_spef.sh \
	  --outputs $$@ \
	  -- bash flow/scripts/handoff_spef.sh $(PLATFORM_DIR)/rcx_patterns.rules $(HANDOFF_BUILD_$(1))/final.spef $$@

HANDOFF_OUTPUTS += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1)_scan_chains.txt $(HANDOFF)/$(1)/$(1).v \
  $(HANDOFF)/$(1)/$(1)_nominal.spef
endef

# constraints of one mode as integration reads them, with propagated clocks
# $(1) level, $(2) mode
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_INPUT_LIST) FORCE
	@mkdir -p $$(dir $$@)
	@LEVEL=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) SDC=$$(SDC_$(1)) SIGNOFF_MODE=$(2) OUT=$$@ \
	  $$(call HANDOFF_STAGE,$(1)_sdc_$(2)) \
	  --inputs $(HANDOFF_BUILD_$(1))/final.odb $(HANDOFF_BUILD_$(1))/final.spef $$(sort $$(SDC_$(1)) $(wildcard constraints/*.sdc)) $(BANK_VIEWS) \
	    flow/scripts/handoff_sdc.tcl flow/scripts/mode_sdc.tcl flow/scripts/mode_sdc.py signoff/$(1).toml $(HANDOFF_OPEN) \
	  --env SIGNOFF_MODE --outputs $$@ \
	  -- $$(OPENROAD) flow/scripts/handoff_sdc.tcl

HANDOFF_OUTPUTS += $(HANDOFF)/$(1)/$(1)_$(2).sdc
endef

# the top's timing view of one corner, and the block's own timing to check it
# $(1) corner
define handoff_corner
$(HANDOFF)/prf/prf_$(1).lib: $(HANDOFF_INPUT_LIST) FORCE
	@mkdir -p $$(dir $$@)
	@LEVEL=prf BUILD_DIR=$(TOP) SDC=$$(SDC_prf) SIGNOFF_MODE=func CORNER=$(1) OUT=$(HANDOFF)/prf \
	  $$(call HANDOFF_STAGE,prf_model_$(1)) \
	  --inputs $(TOP)/final.odb $(TOP)/final.spef $$(SDC_prf) $(BANK_VIEWS) \
	    flow/scripts/handoff_timing_model.tcl $(HANDOFF_VIEWS_TCL) \
	  --env CORNER SIGNOFF_MODE --outputs $$@ $(HANDOFF)/prf/prf_$(1)_latency.txt \
	  -- $$(OPENROAD) flow/scripts/handoff_timing_model.tcl

$(HANDOFF_WORK)/prf_timing_$(1).tsv: $(HANDOFF_INPUT_LIST) FORCE
	@mkdir -p $$(dir $$@)
	@LEVEL=prf BUILD_DIR=$(TOP) SDC=$$(SDC_prf) SIGNOFF_MODE=func CORNER=$(1) OUT=$$@ \
	  $$(call HANDOFF_STAGE,prf_timing_$(1)) \
	  --inputs $(TOP)/final.odb $(TOP)/final.spef $$(SDC_prf) $(BANK_VIEWS) \
	    flow/scripts/handoff_view_timing.tcl $(HANDOFF_VIEWS_TCL) \
	  --env CORNER SIGNOFF_MODE --outputs $$@ \
	  -- $$(OPENROAD) flow/scripts/handoff_view_timing.tcl

HANDOFF_OUTPUTS += $(HANDOFF)/prf/prf_$(1).lib
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# the top's abstract, written as the bank's is, and the bank's as it stands
$(HANDOFF)/prf/prf.lef: $(HANDOFF_INPUT_LIST) FORCE
	@mkdir -p $(dir $@)
	@LEVEL=prf BUILD_DIR=$(TOP) LEF=$@ $(call HANDOFF_STAGE,prf_lef) \
	  --inputs $(TOP)/final.odb $(TOP)/final.v $(BANK)/views/prf_bank.lef flow/scripts/handoff_abstract.tcl \
	    flow/scripts/handoff_lef.py $(HANDOFF_OPEN) \
	  --outputs $@ \
	  -- sh -c '$(OPENROAD) flow/scripts/handoff_abstract.tcl && python3 flow/scripts/handoff_lef.py $@ $(TOP)/final.v \
	    --macro prf --supply-layer $(HANDOFF_SUPPLY_LAYER_prf) --top-layer $(HANDOFF_TOP_LAYER_prf) || { rm -f $@; exit 1; }'

$(HANDOFF)/prf_bank/prf_bank.lef: $(HANDOFF_INPUT_LIST) FORCE
	@mkdir -p $(dir $@)
	@$(call HANDOFF_STAGE,prf_bank_lef) \
	  --inputs $(BANK)/views/prf_bank.lef $(BANK)/final.v flow/scripts/handoff_lef.py \
	  --outputs $@ \
	  -- sh -c 'python3 flow/scripts/handoff_lef.py $(BANK)/views/prf_bank.lef $(BANK)/final.v --macro prf_bank \
	    --supply-layer $(HANDOFF_SUPPLY_LAYER_prf_bank) --top-layer $(HANDOFF_TOP_LAYER_prf_bank) \
	    && cp $(BANK)/views/prf_bank.lef $@'

# the bank's timing views, written by timing_model.tcl from its routed database
$(HANDOFF)/prf_bank/prf_bank_%: $(HANDOFF_INPUT_LIST)
	@mkdir -p $(dir $@)
	cp $(BANK)/views/prf_bank_$* $@

HANDOFF_OUTPUTS += $(HANDOFF)/prf/prf.lef $(HANDOFF)/prf_bank/prf_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/prf_bank/prf_bank_$(corner).lib $(HANDOFF)/prf_bank/prf_bank_$(corner)_latency.txt)

# Setup and hold must agree within a rounding. A view reads clock-to-output
# at the pin's load without the block's own wire behind the pin, so it may
# read early, by up to the 5% that the SDC derates every delay by.
$(HANDOFF)/prf_view_check.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/prf/prf_$(corner).lib $(HANDOFF_WORK)/prf_timing_$(corner).tsv) \
  flow/scripts/handoff_view_check.py
	@python3 flow/scripts/handoff_view_check.py --level prf --load 4.0 --setup-hold-ps 1 --clock-to-output-pct 5 \
	  --report $@.new $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(HANDOFF)/prf/prf_$(corner).lib:$(HANDOFF_WORK)/prf_timing_$(corner).tsv) \
	  && mv $@.new $@ || { echo "view_check: report in $@.new"; exit 1; }

# the block's 16 chains through both levels
$(HANDOFF)/prf/prf_block_chains.txt: $(HANDOFF_INPUT_LIST) FORCE
	@mkdir -p $(dir $@)
	@$(call HANDOFF_STAGE,prf_block_chains) \
	  --inputs $(TOP)/final.v $(BANK)/final.v $(TOP)/scan_chains.txt $(BANK)/scan_chains.txt \
	    flow/scripts/handoff_chains.py flow/checks/scan_chains.py \
	  --outputs $@ \
	  -- python3 flow/scripts/handoff_chains.py $(TOP)/final.v $(BANK)/final.v $(TOP)/scan_chains.txt $(BANK)/scan_chains.txt $@

HANDOFF_OUTPUTS += $(HANDOFF)/prf_view_check.txt $(HANDOFF)/prf/prf_block_chains.txt

# IR maps: the functional peak from each level's sign-off, the full shift
# from the project's own check
HANDOFF_SHIFT_IR := $(HANDOFF_WORK)/shift_ir
HANDOFF_IR_MAPS := $(foreach level,$(HANDOFF_LEVELS),$(foreach workload,func shift,$(foreach net,vdd vss,$(level)_$(workload)_$(net))))

$(HANDOFF_SHIFT_IR)/prf.VSS.csv: $(HANDOFF_INPUT_LIST) FORCE
	@mkdir -p $(dir $@)
	@OUT=$(HANDOFF_SHIFT_IR) $(call HANDOFF_STAGE,shift_ir) \
	  --inputs $(BANK)/final.odb $(BANK)/final.spef $(TOP)/final.odb $(TOP)/final.spef signoff/prf.toml signoff/prf_bank.toml \
	    $(sort $(SDC_prf) $(SDC_prf_bank) $(wildcard constraints/*.sdc)) flow/checks/shift_ir.sh flow/checks/shift_ir.tcl flow/checks/shift_ir.py \
	    flow/scripts/mode_sdc.tcl flow/scripts/mode_sdc.py $(HANDOFF_OPEN) \
	  --outputs $(foreach level,$(HANDOFF_LEVELS),$(foreach net,VDD VSS,$(HANDOFF_SHIFT_IR)/$(level).$(net).csv)) \
	  -- flow/checks/shift_ir.sh $(BANK)/final.odb $(BANK)/final.spef $(TOP)/final.odb $(TOP)/final.spef

$(HANDOFF)/ir/summary.txt: $(HANDOFF_SHIFT_IR)/prf.VSS.csv $(HANDOFF)/prf/prf.lef $(HANDOFF)/prf_bank/prf_bank.lef FORCE
	@$(call HANDOFF_STAGE,ir) \
	  --inputs $(HANDOFF_SIGNOFF_prf) $(HANDOFF_SIGNOFF_prf_bank) $(HANDOFF)/prf/prf.lef $(HANDOFF)/prf_bank/prf_bank.lef \
	    $(foreach level,$(HANDOFF_LEVELS),$(foreach net,VDD VSS,$(HANDOFF_SHIFT_IR)/$(level).$(net).csv)) flow/scripts/handoff_ir.py \
	  --outputs $@ $(foreach map,$(HANDOFF_IR_MAPS),$(HANDOFF)/ir/$(map).csv $(HANDOFF)/ir/$(map).png) \
	  -- python3 flow/scripts/handoff_ir.py --out $(HANDOFF)/ir \
	    $(foreach level,$(HANDOFF_LEVELS),--lef $(level):$(HANDOFF)/$(level)/$(level).lef --limit $(level):$(HANDOFF_IR_SHARE_$(level)) \
	      --bin $(level):$(HANDOFF_IR_BIN_$(level)) --report $(level):$(BUILD)/signoff/$(level)/report.json \
	      $(foreach net,VDD VSS,--map $(level):func:$(net):1.25:$(BUILD)/signoff/$(level)/ir/$(net).voltage.csv \
	        --map $(level):shift:$(net):1:$(HANDOFF_SHIFT_IR)/$(level).$(net).csv))

HANDOFF_OUTPUTS += $(HANDOFF)/ir/summary.txt

$(HANDOFF)/manifest.txt: $(HANDOFF_OUTPUTS) FORCE
	@python3 flow/scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_INPUT_LIST) $@

# the IR pictures for the documents, copied from the hand-off
handoff-pictures: $(HANDOFF)/ir/summary.txt
	@$(foreach map,$(HANDOFF_IR_MAPS),cp $(HANDOFF)/ir/$(map).png doc/images/$(subst _func_,_ir_func_,$(subst _shift_,_ir_shift_,$(map))).png &&) true
