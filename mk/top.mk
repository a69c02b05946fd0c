# Implementation flow of the top level, stage by stage. The slices enter as hardened blocks from the
# slice's abstract (a LEF and a Liberty view per corner). Each stage keeps its database under
# build/eider_ha and is redone when the content of its inputs changes, whatever their dates.

TOP := eider_ha
TOP_BUILD := $(BUILD)/$(TOP)
TOP_RTL := rtl/ha_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_FUNC_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_FLOW := flow/$(TOP)/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard flow/scan/*.tcl)
TOP_LOGS := $(TOP_BUILD)/logs
TOP_THREADS := 8

# SLICE ABSTRACT
# The slice's views, one Liberty file per corner. SLICE_INSERTION is the slice's clock insertion
# delay in ps, which the views' arcs already contain and the top's tree is balanced against.
SLICE_ABSTRACT ?= $(BUILD)/ha_slice/abstract
SLICE_LEF := $(SLICE_ABSTRACT)/ha_slice.lef
SLICE_LIB_slow := $(SLICE_ABSTRACT)/ha_slice_slow.lib
SLICE_LIB_typical := $(SLICE_ABSTRACT)/ha_slice_typical.lib
SLICE_LIB_fast := $(SLICE_ABSTRACT)/ha_slice_fast.lib
SLICE_INSERTION ?= $(shell cat $(SLICE_ABSTRACT)/insertion_ps.txt 2>/dev/null || echo 0)
SLICE_INSERTION_FAST ?= $(shell cat $(SLICE_ABSTRACT)/insertion_fast_ps.txt 2>/dev/null)

# The top's views add the slice after the platform's cells and macros.
TOP_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
TOP_LIBS_slow := $(FLOW_LIBS_slow) $(SLICE_LIB_slow)
TOP_LIBS_typical := $(FLOW_LIBS_typical) $(SLICE_LIB_typical)
TOP_LIBS_fast := $(FLOW_LIBS_fast) $(SLICE_LIB_fast)

# run a layout stage of the top, show the end of its log if it fails
define top_layout
	@mkdir -p $(TOP_LOGS)
	@echo "$(TOP): $(1)"
	@start=$$(date +%s); $(3) FLOW_CORNERS="$(2)" FLOW_BUILD_DIR=$(abspath $(TOP_BUILD)) FLOW_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) FLOW_LEFS="$(TOP_LEFS)" \
		FLOW_LIBS_slow="$(TOP_LIBS_slow)" FLOW_LIBS_typical="$(TOP_LIBS_typical)" FLOW_LIBS_fast="$(TOP_LIBS_fast)" \
		SLICE_INSERTION="$(SLICE_INSERTION)" SLICE_INSERTION_FAST="$(SLICE_INSERTION_FAST)" $(call layout,flow/$(TOP)/$(1).tcl,$(TOP_LOGS)/$(1)$(4).log) \
		|| { tail -n 30 $(TOP_LOGS)/$(1)$(4).log; exit 1; }; \
		echo "$(TOP): $(1)$(4) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: top-synth top-floorplan top-place top-cut-count top-cts top-route top-eco top-final top-picture top-floorplan-picture

# Private, so that a slice stage that make runs on the way inherits none of the top's settings.
$(TOP_BUILD)/% top-cut-count: private FLOW_THREADS := $(TOP_THREADS)

# The reset synchronizers are the top's only flops with an asynchronous clear.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE_CELLS))

# synthesis, the slices as black boxes: by their slow view, or, before the slice has views, by the
# ports of their RTL, which serves the early sign-off of the synthesized top
top-synth: $(TOP_BUILD)/synth/$(TOP).v

# A speed grade copies an earlier build's netlist instead (TOP_SYNTH_FROM names its folder).
TOP_SYNTH_FROM ?=
ifeq ($(TOP_SYNTH_FROM),)

ifneq ($(wildcard $(SLICE_LIB_slow)),)
TOP_SYNTH_RTL := $(TOP_RTL)
TOP_SYNTH_LIBS := $(TOP_LIBS_slow)
TOP_SYNTH_LEFS := $(TOP_LEFS)
TOP_BOXES :=
TOP_SYNTH_VIEWS := $(SLICE_LEF)
else
TOP_SYNTH_RTL := $(TOP_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_SYNTH_LIBS := $(FLOW_LIBS_slow)
TOP_SYNTH_LEFS := $(FLOW_LEFS)
TOP_BOXES := ha_slice
TOP_SYNTH_VIEWS :=
endif

$(TOP_BUILD)/synth.stamp: $(TOP_SYNTH_VIEWS) FORCE
	$(call stamp,$@,$(TOP_SYNTH_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(wildcard $(SLICE_LIB_slow)),$(TOP_SYNTH_LIBS) $(TOP_SYNTH_LEFS) $(TOP_DONT_USE) $(TOP_BOXES))

$(TOP_BUILD)/synth/$(TOP).v: private SYNTH_LIBS = $(TOP_SYNTH_LIBS)
$(TOP_BUILD)/synth/$(TOP).v: private SYNTH_BLACKBOXES = $(TOP_BOXES)
$(TOP_BUILD)/synth/$(TOP).v: private FLOW_LEFS := $(TOP_SYNTH_LEFS)
$(TOP_BUILD)/synth/$(TOP).v: private DONT_USE_CELLS := $(TOP_DONT_USE)
$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth.stamp
	@echo "$(TOP): synthesis"
	@rm -rf $(TOP_BUILD)/synth.new && mkdir -p $(TOP_BUILD)/synth.new $(TOP_LOGS)
	@printf '%s\n' $(TOP_SYNTH_RTL) > $(TOP_BUILD)/synth.new/files.f
	@start=$$(date +%s); $(call synthesize,$(TOP),$(TOP_BUILD)/synth.new,$(TOP_FUNC_SDC),$(TOP_BUILD)/synth.new/files.f) \
		> $(TOP_LOGS)/synth.log 2>&1 || { tail -n 30 $(TOP_LOGS)/synth.log; exit 1; }; \
		echo "$(TOP): synthesis took $$(( $$(date +%s) - start )) s"
	@rm -rf $(TOP_BUILD)/synth && mv $(TOP_BUILD)/synth.new $(TOP_BUILD)/synth

else
# The copy is redone when the content of the earlier build's folder changes, not its dates.
$(TOP_BUILD)/synth.stamp: $(TOP_SYNTH_FROM)/$(TOP).v FORCE
	$(call stamp,$@,$(shell find $(TOP_SYNTH_FROM) -type f),copy of $(TOP_SYNTH_FROM))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth.stamp
	@echo "$(TOP): netlist of $(TOP_SYNTH_FROM)"
	@rm -rf $(TOP_BUILD)/synth && mkdir -p $(TOP_BUILD) && cp -r $(TOP_SYNTH_FROM) $(TOP_BUILD)/synth
endif

# floorplan: outline from the slices and the strip, slices and register files, pins, taps, grid, scan
# flops. An ECO revision takes its frame from an earlier revision's final layout instead.
TOP_FLOORPLAN ?= floorplan
TOP_FRAME ?=
top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth/$(TOP).v $(SLICE_LEF) $(TOP_FRAME) FORCE
	$(call stamp,$@,$< $(TOP_FUNC_SDC) $(TOP_FLOW) flow/$(TOP)/$(TOP_FLOORPLAN).tcl flow/$(TOP)/grid.tcl $(SLICE_LEF) $(SLICE_LIB_slow) $(TOP_FRAME),$(TOP_LEFS) $(TOP_LIBS_slow) $(FLOW_CELL_RULES))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@rm -f $@
	$(call top_layout,$(TOP_FLOORPLAN),slow,FLOW_FRAME=$(abspath $(TOP_FRAME)))

# global placement with the top's scan chains, electrical and setup repair, a first global route
top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(TOP_FUNC_SDC) $(TOP_FLOW) flow/$(TOP)/place.tcl $(SLICE_LIB_slow) $(FLOW_PLACE_HOOK),$(TOP_LEFS) $(TOP_LIBS_slow) $(FLOW_CELL_RULES) $(SLICE_INSERTION))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	@rm -f $@
	$(call top_layout,place,slow)

# clock trees balanced against the slices' insertion delay, then setup and hold repair at both corners
top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_place.odb FORCE
	$(call stamp,$@,$< $(TOP_FUNC_SDC) $(TOP_FLOW) flow/$(TOP)/clock.tcl $(SLICE_LIB_slow) $(SLICE_LIB_fast),$(TOP_LEFS) $(TOP_LIBS_slow) $(TOP_LIBS_fast) $(FLOW_CELL_RULES) $(SLICE_INSERTION) $(SLICE_INSERTION_FAST))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	@rm -f $@
	$(call top_layout,clock,slow fast)

# global route without overflow, repair on its wires, detailed route
top-route: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$@,$< $(TOP_FUNC_SDC) $(TOP_FLOW) flow/$(TOP)/route.tcl $(SLICE_LIB_slow) $(SLICE_LIB_fast),$(TOP_LEFS) $(TOP_LIBS_slow) $(TOP_LIBS_fast) $(FLOW_CELL_RULES))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.stamp
	@rm -f $@
	$(call top_layout,route,slow fast)

# ECO on the routed database, in two rounds: setup, hold and electrical repair and the slices' clock
# trim on its extracted wires, then a route of the nets that the repair touched; a database that
# misses nothing passes on unchanged
top-eco: $(TOP_BUILD)/5_eco.odb

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_route.odb FORCE
	$(call stamp,$@,$< $(TOP_BUILD)/5_route.spef $(TOP_FUNC_SDC) $(TOP_FLOW) flow/$(TOP)/eco.tcl $(SLICE_LIB_slow) $(SLICE_LIB_fast),$(TOP_LEFS) $(TOP_LIBS_slow) $(TOP_LIBS_fast) $(FLOW_CELL_RULES))

$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/eco.stamp
	@rm -f $@ $(TOP_BUILD)/5_eco1.odb
	$(call top_layout,eco,slow fast,FLOW_ECO_ROUND=1,1)
	$(call top_layout,eco,slow fast,FLOW_ECO_ROUND=2,2)

# fill, hand-off DEF, netlist and SPEF, timing at both corners, and the GDS: the layout with the
# cells' and the slice's own GDS, merged by the layout viewer's stream script as the open flow does
SLICE_GDS ?= $(BUILD)/ha_slice/final/ha_slice.gds
TOP_FINAL := $(TOP_BUILD)/final
top-final: $(TOP_FINAL)/$(TOP).gds

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/5_eco.odb $(SLICE_GDS) FORCE
	$(call stamp,$@,$< $(TOP_FUNC_SDC) $(TOP_FLOW) flow/$(TOP)/final.tcl $(SLICE_LIB_slow) $(SLICE_LIB_fast) $(SLICE_GDS),$(TOP_LEFS) $(FLOW_GDS) $(TOP_LIBS_slow) $(TOP_LIBS_fast))

$(TOP_FINAL)/$(TOP).gds: $(TOP_BUILD)/final.stamp
	@rm -f $@
	$(call top_layout,final,slow fast)
	@echo "$(TOP): GDS merge"
	@$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(abspath $(TOP_FINAL))/layout.lyt --lef-files $(abspath $(TOP_LEFS)) \
		--reference-dir $(abspath $(TOP_FINAL)) > $(TOP_LOGS)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(abspath $(TOP_FINAL))/$(TOP).def \
		-rd in_files="$(FLOW_GDS) $(abspath $(SLICE_GDS))" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(abspath $(TOP_FINAL))/layout.lyt -rd out_file=$(abspath $(TOP_FINAL))/merging.gds \
		-r $(FLOW_HOME)/util/def2stream.py >> $(TOP_LOGS)/gds.log 2>&1 || { tail -n 20 $(TOP_LOGS)/gds.log; exit 1; }
	@mv $(TOP_FINAL)/merging.gds $@

# picture of the final layout for the README
top-picture: $(TOP_FINAL)/$(TOP).png

$(TOP_FINAL)/$(TOP).png: $(TOP_FINAL)/$(TOP).gds
	@PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_FINAL)/$(TOP).def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
		PICTURE_HIDDEN="M7 M8 M9" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
		|| { tail -n 20 $(TOP_LOGS)/picture.log; exit 1; }

# floorplan picture for the README, drawn from the placed DEF without wires and kept in doc/images
top-floorplan-picture: doc/images/$(TOP)_floorplan.png

doc/images/$(TOP)_floorplan.png: $(TOP_BUILD)/3_place.odb scripts/floorplan_picture.py
	@$(or $(PYTHON_EXE),python3) scripts/floorplan_picture.py --def $(TOP_BUILD)/3_place.def --lef $(TOP_LEFS) \
		--stage "placed DEF (3_place)" --png $@

# cut count of the strip: nets whose pins in the strip span each cut, against 60% of the free tracks
top-cut-count: $(TOP_BUILD)/3_place.odb
	@CUT_LEFS="$(TOP_LEFS)" CUT_DEF=$(TOP_BUILD)/3_place.def CUT_REPORT=$(TOP_BUILD)/reports/3_place_cut_count.txt \
		$(call layout,scripts/cut_count.tcl,$(TOP_LOGS)/cut_count.log); \
		status=$$?; tail -n 1 $(TOP_BUILD)/reports/3_place_cut_count.txt; exit $$status
