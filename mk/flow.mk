# Implementation flow of the slice, stage by stage. Each stage keeps its database under
# build/ha_slice and is redone when the content of its inputs changes, whatever their dates.

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLOW_VTS := RVT LVT
MACRO_NAMES := fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64

# Liberty of one corner (SS, TT or FF) for every threshold voltage in use (or those given), then the
# macros, whose typical views stand for every corner.
corner_libs = $(foreach vt,$(or $(2),$(FLOW_VTS)), \
	$(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(PLATFORM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(foreach macro,$(MACRO_NAMES),$(PLATFORM_LIB_DIR)/$(macro).lib)

vt_tag = $(patsubst %VT,%,$(1))
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
	$(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
FLOW_GDS := $(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
FLOW_LIBS_slow := $(call corner_libs,SS)
FLOW_LIBS_typical := $(call corner_libs,TT)
FLOW_LIBS_fast := $(call corner_libs,FF)
SYNTH_LIBS := $(FLOW_LIBS_slow)

# The platform's bars (weak cells that crowd pins), flops without a scan twin, latches and flops
# with asynchronous controls.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*
FLOW_DONT_USE := $(filter-out SDF*,$(DONT_USE_CELLS))

FLOW_THREADS := 8
EQUIVALENCE_BUDGET_S := 3600
export FLOW_LEFS FLOW_GDS FLOW_LIBS_slow FLOW_LIBS_typical FLOW_LIBS_fast FLOW_DONT_USE FLOW_THREADS

# A speed grade sets, on make's command line, which exports them to the stages: FLOW_SETUP_ONLY_CELLS
# (cells that only setup repair may choose), FLOW_HOLD_BARRED_CELLS (cells that hold repair may not),
# FLOW_SCAN_EN_FREE (the scan enable left free in its layout constraints), FLOW_PLACE_HOOK (a script of
# placement regions of its own for the top) and FLOW_CLOCK_VT (the threshold voltage of the clock
# trees of both levels). The released revisions set none of them.
FLOW_CELL_RULES = $(strip $(FLOW_DONT_USE) $(FLOW_SETUP_ONLY_CELLS) $(FLOW_HOLD_BARRED_CELLS) $(FLOW_SCAN_EN_FREE) $(FLOW_CLOCK_VT))

# CONTENT STAMPS
# $(call stamp,file,inputs,settings): rewrites the stamp only when the inputs' content or the
# settings differ from the last run, so that a stage behind it runs only then.
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; for input in $(sort $(2)); do echo "$$input"; sha256sum < "$$input"; done; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

.PHONY: FORCE
FORCE:

# SLICE
SLICE := ha_slice
SLICE_BUILD := $(BUILD)/$(SLICE)
SLICE_RTL := rtl/ha_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_FUNC_SDC := constraints/$(SLICE).func.sdc
SLICE_FLOW := flow/$(SLICE)/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard flow/scan/*.tcl)
SLICE_LOGS := $(SLICE_BUILD)/logs

# $(call slice_layout,stage,corners[,log name[,environment]]): runs a layout stage, shows the end of its log
# if it fails
define slice_layout
	@mkdir -p $(SLICE_LOGS)
	@echo "$(SLICE): $(strip $(1) $(3))"
	@start=$$(date +%s); $(4) FLOW_CORNERS="$(2)" FLOW_BUILD_DIR=$(abspath $(SLICE_BUILD)) FLOW_FUNC_SDC=$(abspath $(SLICE_FUNC_SDC)) $(call layout,flow/$(SLICE)/$(1).tcl,$(SLICE_LOGS)/$(1)$(if $(3),_$(3)).log) \
		|| { tail -n 30 $(SLICE_LOGS)/$(1)$(if $(3),_$(3)).log; exit 1; }; \
		echo "$(SLICE): $(strip $(1) $(3)) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: slice-synth slice-floorplan slice-place slice-check-floorplan slice-equivalence slice-early-def slice-cts slice-route slice-final slice-abstract slice-eco

# The routed database that the final stage and the views are made from: 5_route, or 5_eco once an
# ECO round has been run on sign-off's findings.
SLICE_ROUTED ?= 5_route
export FLOW_ROUTED := $(SLICE_ROUTED)

# synthesis, or for a speed grade a copy of an earlier build's netlist (SLICE_SYNTH_FROM names its folder)
SLICE_SYNTH_FROM ?=
slice-synth: $(SLICE_BUILD)/synth/$(SLICE).v

ifeq ($(SLICE_SYNTH_FROM),)

$(SLICE_BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_FUNC_SDC) tools/synth.tcl,$(SYNTH_LIBS) $(FLOW_LEFS) $(DONT_USE_CELLS))

$(SLICE_BUILD)/synth/$(SLICE).v: $(SLICE_BUILD)/synth.stamp
	@echo "$(SLICE): synthesis"
	@rm -rf $(SLICE_BUILD)/synth.new && mkdir -p $(SLICE_BUILD)/synth.new $(SLICE_LOGS)
	@printf '%s\n' $(SLICE_RTL) > $(SLICE_BUILD)/synth.new/files.f
	@start=$$(date +%s); $(call synthesize,$(SLICE),$(SLICE_BUILD)/synth.new,$(SLICE_FUNC_SDC),$(SLICE_BUILD)/synth.new/files.f) \
		> $(SLICE_LOGS)/synth.log 2>&1 || { tail -n 30 $(SLICE_LOGS)/synth.log; exit 1; }; \
		echo "$(SLICE): synthesis took $$(( $$(date +%s) - start )) s"
	@rm -rf $(SLICE_BUILD)/synth && mv $(SLICE_BUILD)/synth.new $(SLICE_BUILD)/synth

else
# The copy is redone when the content of the earlier build's folder changes, not its dates.
$(SLICE_BUILD)/synth.stamp: $(SLICE_SYNTH_FROM)/$(SLICE).v FORCE
	$(call stamp,$@,$(shell find $(SLICE_SYNTH_FROM) -type f),copy of $(SLICE_SYNTH_FROM))

$(SLICE_BUILD)/synth/$(SLICE).v: $(SLICE_BUILD)/synth.stamp
	@echo "$(SLICE): netlist of $(SLICE_SYNTH_FROM)"
	@rm -rf $(SLICE_BUILD)/synth && mkdir -p $(SLICE_BUILD) && cp -r $(SLICE_SYNTH_FROM) $(SLICE_BUILD)/synth
endif

# floorplan: outline, macros, taps, grid, pins, scan flops. An ECO revision takes its frame from an
# earlier revision's final layout instead (SLICE_FLOORPLAN names its script, SLICE_FRAME that frame).
SLICE_FLOORPLAN ?= floorplan
SLICE_FRAME ?=
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/synth/$(SLICE).v $(SLICE_FRAME) FORCE
	$(call stamp,$@,$< $(SLICE_FUNC_SDC) $(SLICE_FLOW) flow/$(SLICE)/$(SLICE_FLOORPLAN).tcl $(SLICE_FRAME),$(FLOW_LEFS) $(FLOW_LIBS_slow) $(FLOW_CELL_RULES))

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	@rm -f $@
	$(call slice_layout,$(SLICE_FLOORPLAN),slow,,FLOW_FRAME=$(abspath $(SLICE_FRAME)))

# global placement with scan chains, checked for CI
slice-place: $(SLICE_BUILD)/3_place.odb

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(SLICE_FUNC_SDC) $(SLICE_FLOW) flow/$(SLICE)/place.tcl,$(FLOW_LEFS) $(FLOW_LIBS_slow) $(FLOW_CELL_RULES))

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/place.stamp
	@rm -f $@
	$(call slice_layout,place,slow)

# clock tree, port budgets at the mean clock arrival, setup and hold repair at both corners
slice-cts: $(SLICE_BUILD)/4_cts.odb

$(SLICE_BUILD)/cts.stamp: $(SLICE_BUILD)/3_place.odb FORCE
	$(call stamp,$@,$< $(SLICE_FUNC_SDC) $(SLICE_FLOW) flow/$(SLICE)/clock.tcl,$(FLOW_LEFS) $(FLOW_LIBS_slow) $(FLOW_LIBS_fast) $(FLOW_CELL_RULES))

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/cts.stamp
	@rm -f $@
	$(call slice_layout,clock,slow fast)

# global and detailed route with repair on the global routes, then fill
slice-route: $(SLICE_BUILD)/5_route.odb

$(SLICE_BUILD)/route.stamp: $(SLICE_BUILD)/4_cts.odb FORCE
	$(call stamp,$@,$< $(SLICE_FUNC_SDC) $(SLICE_FLOW) flow/$(SLICE)/route.tcl,$(FLOW_LEFS) $(FLOW_LIBS_slow) $(FLOW_LIBS_fast) $(FLOW_CELL_RULES))

$(SLICE_BUILD)/5_route.odb: $(SLICE_BUILD)/route.stamp
	@rm -f $@
	$(call slice_layout,route,slow fast)

# hand-off DEF, netlist, GDS and SPEF, with timing on extracted wires
slice-final: $(SLICE_BUILD)/final/$(SLICE).gds

$(SLICE_BUILD)/final.stamp: $(SLICE_BUILD)/$(SLICE_ROUTED).odb FORCE
	$(call stamp,$@,$< $(SLICE_FUNC_SDC) $(SLICE_FLOW) flow/$(SLICE)/final.tcl,$(SLICE_ROUTED) $(FLOW_LEFS) $(FLOW_GDS) $(FLOW_LIBS_slow) $(FLOW_LIBS_fast))

$(SLICE_BUILD)/final/$(SLICE).gds: $(SLICE_BUILD)/final.stamp
	@rm -f $@
	$(call slice_layout,final,slow fast)

# picture of the final layout for the README
.PHONY: slice-picture
slice-picture: $(SLICE_BUILD)/final/$(SLICE).png

$(SLICE_BUILD)/final/$(SLICE).png: $(SLICE_BUILD)/final/$(SLICE).gds
	@PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(SLICE_BUILD)/final/$(SLICE).def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(SLICE_LOGS)/picture.log 2>&1 \
		|| { tail -n 20 $(SLICE_LOGS)/picture.log; exit 1; }

# one Liberty view a corner, each in a session of its own, and the LEF with the slow view
slice-abstract: $(SLICE_BUILD)/abstract/$(SLICE).lef

$(SLICE_BUILD)/abstract.stamp: $(SLICE_BUILD)/$(SLICE_ROUTED).odb FORCE
	$(call stamp,$@,$< $(SLICE_FUNC_SDC) $(SLICE_FLOW) flow/$(SLICE)/abstract.tcl,$(SLICE_ROUTED) $(FLOW_LEFS) $(FLOW_LIBS_slow) $(FLOW_LIBS_typical) $(strip $(FLOW_LIBS_fast) $(FLOW_SCAN_EN_FREE)))

$(SLICE_BUILD)/abstract/$(SLICE).lef: $(SLICE_BUILD)/abstract.stamp
	@rm -f $@
	$(call slice_layout,abstract,typical,typical)
	$(call slice_layout,abstract,fast,fast)
	$(call slice_layout,abstract,slow,slow)

# macro clock leaves of the routed slice in LVT, for a revision whose RAMs the tree hangs late; the cells
# keep their footprint, so the routing stands
$(SLICE_BUILD)/swap.stamp: $(SLICE_BUILD)/5_route.odb FORCE
	$(call stamp,$@,$< $(SLICE_FUNC_SDC) $(SLICE_FLOW) flow/$(SLICE)/clock_swap.tcl,$(FLOW_LEFS) $(FLOW_LIBS_slow))

$(SLICE_BUILD)/5_swap.odb: $(SLICE_BUILD)/swap.stamp
	@rm -f $@
	$(call slice_layout,clock_swap,slow)

# ECO round on the routed slice: setup and hold repair on sign-off's parasitics, then incremental
# global and detailed route of the changed nets; the final stage and the views follow from it
SLICE_SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(SLICE)/parasitics
export FLOW_ECO_SPEF_slow := $(abspath $(SLICE_SIGNOFF_PARASITICS))/SS.spef
export FLOW_ECO_SPEF_fast := $(abspath $(SLICE_SIGNOFF_PARASITICS))/FF.spef

slice-eco: $(SLICE_BUILD)/5_eco.odb
	@$(MAKE) --no-print-directory SLICE_ROUTED=5_eco slice-final slice-abstract

$(SLICE_BUILD)/eco.stamp: $(SLICE_BUILD)/5_route.odb FORCE
	$(call stamp,$@,$< $(FLOW_ECO_SPEF_slow) $(FLOW_ECO_SPEF_fast) $(SLICE_FUNC_SDC) $(SLICE_FLOW) flow/$(SLICE)/eco.tcl,$(FLOW_LEFS) $(FLOW_LIBS_slow) $(FLOW_LIBS_fast) $(FLOW_CELL_RULES))

$(SLICE_BUILD)/5_eco.odb: $(SLICE_BUILD)/eco.stamp
	@rm -f $@
	$(call slice_layout,eco,slow fast)

# placed slice and flow settings against the floorplan and scan targets
slice-check-floorplan: $(SLICE_BUILD)/3_place.odb b0-start-cells
	@FLOW_CORNERS=slow FLOW_BUILD_DIR=$(abspath $(SLICE_BUILD)) CHECK_DB=$(SLICE_BUILD)/3_place.odb \
		CHECK_FIGURES=$(SLICE_BUILD)/reports/2_floorplan_area.txt CHECK_B0_CELLS=$(B0_START_CELLS) \
		$(call layout,scripts/check_floorplan.tcl,$(SLICE_LOGS)/check_floorplan.log); \
		status=$$?; sed -n '/^FLOORPLAN CHECK/,$$p' $(SLICE_LOGS)/check_floorplan.log; exit $$status

# equivalence of the placed netlist with the RTL, in functional mode
slice-equivalence: $(SLICE_BUILD)/equivalence/passed

$(SLICE_BUILD)/equivalence.stamp: $(SLICE_BUILD)/3_place.odb FORCE
	$(call stamp,$@,$(SLICE_BUILD)/3_place.v $(SLICE_BUILD)/synth/$(SLICE).v $(SLICE_RTL) $(EQUIVALENCE_FILES),$(SYNTH_LIBS) $(EQUIVALENCE_BUDGET_S))

$(SLICE_BUILD)/equivalence/passed: $(SLICE_BUILD)/equivalence.stamp
	@echo "$(SLICE): equivalence of the placed netlist"
	@rm -f $@
	@$(call equivalence_setup,$(SLICE_BUILD)/equivalence,$(SLICE),$(SLICE_BUILD)/synth/files.f,$(SLICE_BUILD)/3_place.v,$(SLICE_BUILD)/synth/stages,core_clk,scan_en: 0,scan_out)
	@start=$$(date +%s); $(call equivalence,$(SLICE_BUILD)/equivalence) || { tail -n 5 $(SLICE_BUILD)/equivalence/check.log; exit 1; }; \
		echo "$(SLICE): equivalence took $$(( $$(date +%s) - start )) s"
	@tail -n 1 $(SLICE_BUILD)/equivalence/check.log > $@

# placed design for the early sign-off run
slice-early-def: $(SLICE_BUILD)/3_place.def

$(SLICE_BUILD)/3_place.def: $(SLICE_BUILD)/3_place.odb
	@test -f $@

.PHONY: slice-edge-slots
# pin slots of the north edge by layer, and the pins on each (the cause of pins changing layer
# between outlines)
slice-edge-slots: $(SLICE_BUILD)/2_floorplan.odb
	@SLOTS_DB=$< $(call layout,scripts/edge_slots.tcl,$(SLICE_LOGS)/edge_slots.log); \
		status=$$?; grep '^EDGE SLOTS' $(SLICE_LOGS)/edge_slots.log || tail -n 5 $(SLICE_LOGS)/edge_slots.log; exit $$status
