# Hand-off views of both levels, one folder per revision. VIEWS_FROM is the build folder that holds
# the revision's ha_slice and eider_ha; the views are made from what is built there and never build it.

VIEWS_REVISION ?= A0
VIEWS_FROM ?= $(BUILD)
VIEWS_DIR := $(BUILD)/views/$(VIEWS_REVISION)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CORNERS := slow typical fast
VIEWS_THREADS := 4
VIEWS_LEVELS := ha_slice eider_ha
VIEWS_MODES := func shift

VIEWS_SLICE_FINAL := $(VIEWS_FROM)/ha_slice/final
VIEWS_SLICE_ABSTRACT := $(VIEWS_FROM)/ha_slice/abstract
VIEWS_TOP_BUILD := $(VIEWS_FROM)/eider_ha
VIEWS_TOP_FINAL := $(VIEWS_TOP_BUILD)/final

# The top is timed on the slice's views of the same revision.
VIEWS_TOP_LEFS := $(FLOW_LEFS) $(VIEWS_SLICE_ABSTRACT)/ha_slice.lef
views_top_libs = $(FLOW_LIBS_$(1)) $(VIEWS_SLICE_ABSTRACT)/ha_slice_$(1).lib

# Corners of the cross-check of the top's Liberty against flat timing, its tolerance in ps, and
# the ports whose arcs it compares.
VIEWS_CHECK_CORNERS := slow fast
VIEWS_TOLERANCE_PS := 10
VIEWS_OUTPUT_PORTS := req_ready snp_req_valid snp_req_addr[20] rsp_valid rsp_data[100] mcreq_valid mcwd_data[7]
VIEWS_INPUT_PORTS := req_valid req_addr[20] snp_rsp_valid wb_data[100] rsp_ready mcrd_data[7] mcreq_ready

# Tolerance of the hand-off SDCs' port slacks against the project's constraints, in ps.
VIEWS_SDC_TOLERANCE_PS := 1

# A speed grade's own constraints (constraints/LEVEL_TAG.MODE.sdc) where it has them, else the released ones.
VIEWS_CONSTRAINTS_TAG ?=
views_constraints = $(firstword $(wildcard constraints/$(1)$(VIEWS_CONSTRAINTS_TAG).$(2).sdc) constraints/$(1).$(2).sdc)

.PHONY: views views-slice views-top views-sdc views-check-pins views-check-timing views-check-sdc views-port-crpr

# The views are made first and listed, then the checks run; the target fails if any failed.
views:
	@$(MAKE) --no-print-directory views-slice views-top views-sdc
	@echo "views of $(VIEWS_REVISION) in $(VIEWS_DIR) (bytes):"
	@cd $(VIEWS_DIR) && for level in $(VIEWS_LEVELS); do for file in $$level/*; do \
	  printf '  %-36s %12s\n' $$file $$(stat -c %s $$file); done; done
	@failed=""; for check in views-check-pins views-check-timing views-check-sdc; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views of $(VIEWS_REVISION): checks failed:$$failed"; exit 1; fi; \
	echo "views of $(VIEWS_REVISION): all three checks passed"

# SLICE
# GDS and netlist from the final stage, LEF, Liberty and SPEF from the abstract. The extraction
# rules have one corner, so the abstract's SPEF of each corner is the same extraction.
views-slice:
	$(call require,$(VIEWS_SLICE_FINAL)/ha_slice.gds $(VIEWS_SLICE_FINAL)/ha_slice.v $(VIEWS_SLICE_FINAL)/ha_slice.def \
		$(VIEWS_SLICE_ABSTRACT)/ha_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE_ABSTRACT)/ha_slice_$(corner).lib \
		$(VIEWS_SLICE_ABSTRACT)/ha_slice.$(corner).spef))
	@mkdir -p $(VIEWS_DIR)/ha_slice
	@cp $(VIEWS_SLICE_FINAL)/ha_slice.gds $(VIEWS_SLICE_FINAL)/ha_slice.v $(VIEWS_SLICE_ABSTRACT)/ha_slice.lef $(VIEWS_DIR)/ha_slice/
	@for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_SLICE_ABSTRACT)/ha_slice_$$corner.lib $(VIEWS_SLICE_ABSTRACT)/ha_slice.$$corner.spef $(VIEWS_DIR)/ha_slice/; \
	done
	@echo "ha_slice: views copied"

# TOP
# The LEF and one Liberty view and SPEF a corner, each corner in a session of its own.
views-top: FLOW_THREADS := $(VIEWS_THREADS)
views-top:
	$(call require,$(VIEWS_TOP_FINAL)/eider_ha.odb $(VIEWS_TOP_FINAL)/eider_ha.gds $(VIEWS_TOP_FINAL)/eider_ha.v \
		$(VIEWS_SLICE_ABSTRACT)/ha_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE_ABSTRACT)/ha_slice_$(corner).lib))
	@mkdir -p $(VIEWS_DIR)/eider_ha $(VIEWS_WORK)/eider_ha
	@cp $(VIEWS_TOP_FINAL)/eider_ha.gds $(VIEWS_TOP_FINAL)/eider_ha.v $(VIEWS_DIR)/eider_ha/
	@for corner in $(VIEWS_CORNERS); do \
	  echo "eider_ha: timing model and SPEF, $$corner"; \
	  start=$$(date +%s); \
	  FLOW_CORNERS=$$corner FLOW_BUILD_DIR=$(abspath $(VIEWS_TOP_BUILD)) FLOW_LEFS="$(VIEWS_TOP_LEFS)" \
	  FLOW_FUNC_SDC=$(abspath $(call views_constraints,eider_ha,func)) \
	  FLOW_LIBS_slow="$(call views_top_libs,slow)" FLOW_LIBS_typical="$(call views_top_libs,typical)" \
	  FLOW_LIBS_fast="$(call views_top_libs,fast)" \
	  VIEWS_DIR=$(abspath $(VIEWS_DIR))/eider_ha VIEWS_WORK=$(abspath $(VIEWS_WORK))/eider_ha \
	  $(call layout,flow/eider_ha/abstract.tcl,$(VIEWS_WORK)/eider_ha/abstract_$$corner.log) \
	    || { tail -n 30 $(VIEWS_WORK)/eider_ha/abstract_$$corner.log; exit 1; }; \
	  echo "eider_ha: $$corner took $$(( $$(date +%s) - start )) s"; \
	done

# HAND-OFF SDC
# Each level's constraints of each mode at each corner, with the mean clock arrivals measured on the
# final layout in place of the sign-off helper, which the SoC's timer does not have. The layout is
# timed on its SPEF of the views, the top on the slice's views as above, one corner a session.
views_level_ha_slice = HANDOFF_LAYOUT=$(VIEWS_SLICE_FINAL)/ha_slice.def
views_level_eider_ha = HANDOFF_LAYOUT=$(VIEWS_TOP_FINAL)/eider_ha.odb FLOW_LEFS="$(VIEWS_TOP_LEFS)" \
	FLOW_LIBS_slow="$(call views_top_libs,slow)" FLOW_LIBS_typical="$(call views_top_libs,typical)" \
	FLOW_LIBS_fast="$(call views_top_libs,fast)"

views-sdc: FLOW_THREADS := $(VIEWS_THREADS)
views-sdc:
	$(call require,$(VIEWS_SLICE_FINAL)/ha_slice.def $(VIEWS_TOP_FINAL)/eider_ha.odb \
		$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(level)/$(level).$(corner).spef)))
	@mkdir -p $(VIEWS_WORK)/sdc
	@$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),for corner in $(VIEWS_CORNERS); do \
	  log=$(VIEWS_WORK)/sdc/$(level).$(mode).$$corner.log; \
	  rm -f $(VIEWS_DIR)/$(level)/$(level).$(mode).$$corner.sdc; \
	  $(views_level_$(level)) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(VIEWS_DIR)/$(level)/$(level).$$corner.spef \
	  HANDOFF_MODE=$(mode) HANDOFF_CONSTRAINTS=$(call views_constraints,$(level),$(mode)) \
	  HANDOFF_OUTPUT=$(VIEWS_DIR)/$(level)/$(level).$(mode).$$corner.sdc \
	  $(call layout,scripts/handoff_sdc.tcl,$$log) || { tail -n 20 $$log; exit 1; }; \
	  grep '^mean arrival' $$log | sed 's/^/$(level): /'; \
	done;)) true

# PINS
# The LEF of each level against its DEF.
views-check-pins:
	$(call require,$(VIEWS_DIR)/ha_slice/ha_slice.lef $(VIEWS_SLICE_FINAL)/ha_slice.def \
		$(VIEWS_DIR)/eider_ha/eider_ha.lef $(VIEWS_TOP_FINAL)/eider_ha.def)
	@mkdir -p $(VIEWS_WORK)
	@failed=0; \
	tclsh scripts/check_pins.tcl ha_slice $(VIEWS_DIR)/ha_slice/ha_slice.lef $(VIEWS_SLICE_FINAL)/ha_slice.def \
	  | tee $(VIEWS_WORK)/pins_ha_slice.txt; test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	tclsh scripts/check_pins.tcl eider_ha $(VIEWS_DIR)/eider_ha/eider_ha.lef $(VIEWS_TOP_FINAL)/eider_ha.def \
	  | tee $(VIEWS_WORK)/pins_eider_ha.txt; test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	test $$failed -eq 0

# TOP'S LIBERTY AGAINST FLAT TIMING
# The view's arcs as a timer reads it, then flat top with the four slice copies' netlists and SPEF, in
# functional mode.
views-check-timing: FLOW_THREADS := $(VIEWS_THREADS)
views-check-timing:
	$(call require,$(VIEWS_TOP_FINAL)/eider_ha.v $(VIEWS_SLICE_FINAL)/ha_slice.v \
		$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_DIR)/eider_ha/eider_ha_$(corner).lib \
		$(VIEWS_DIR)/eider_ha/eider_ha.$(corner).spef $(VIEWS_DIR)/ha_slice/ha_slice.$(corner).spef \
		$(VIEWS_WORK)/eider_ha/eider_ha.$(corner).sdc))
	@failed=0; for corner in $(VIEWS_CHECK_CORNERS); do \
	  CHECK_CELL=eider_ha CHECK_SDC=$(VIEWS_WORK)/eider_ha/eider_ha.$$corner.sdc \
	  CHECK_LIBERTY=$(VIEWS_DIR)/eider_ha/eider_ha_$$corner.lib CHECK_VIEW_ARCS=$(VIEWS_WORK)/view_arcs_$$corner.txt \
	  CHECK_OUTPUTS='$(VIEWS_OUTPUT_PORTS)' CHECK_INPUTS='$(VIEWS_INPUT_PORTS)' \
	  $(call layout,scripts/view_arcs.tcl,$(VIEWS_WORK)/view_arcs_$$corner.log) \
	    || { grep -h '^Error' $(VIEWS_WORK)/view_arcs_$$corner.log; failed=$$((failed + 1)); continue; }; \
	  CHECK_TOP=eider_ha CHECK_CORNER=$$corner CHECK_SDC=$(VIEWS_WORK)/eider_ha/eider_ha.$$corner.sdc \
	  CHECK_VIEW_ARCS=$(VIEWS_WORK)/view_arcs_$$corner.txt \
	  CHECK_NETLIST=$(VIEWS_TOP_FINAL)/eider_ha.v CHECK_SPEF=$(VIEWS_DIR)/eider_ha/eider_ha.$$corner.spef \
	  CHECK_BLOCK_NETLIST=$(VIEWS_SLICE_FINAL)/ha_slice.v CHECK_BLOCK_SPEF=$(VIEWS_DIR)/ha_slice/ha_slice.$$corner.spef \
	  CHECK_BLOCK_INSTANCES="$$(seq -f 'u_slice%g' 0 $$(( $(CHECK_SLICE_COPIES) - 1 )))" \
	  CHECK_OUTPUTS='$(VIEWS_OUTPUT_PORTS)' CHECK_INPUTS='$(VIEWS_INPUT_PORTS)' CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	  CHECK_REPORT=$(VIEWS_WORK)/timing_$$corner \
	  $(call layout,scripts/check_view_timing.tcl,$(VIEWS_WORK)/timing_$$corner.log) || failed=$$((failed + 1)); \
	  grep -h -E '^(VIEW TIMING|Error)' $(VIEWS_WORK)/timing_$$corner.log || echo "view timing $$corner: no result"; \
	done; test $$failed -eq 0

# HAND-OFF SDC AGAINST THE PROJECT'S CONSTRAINTS
# Each level, mode and corner timed once with the project's constraints and once with the hand-off
# SDC, on the same layout and SPEF, and the worst setup and hold slack of every port compared.
views-check-sdc: FLOW_THREADS := $(VIEWS_THREADS)
views-check-sdc:
	$(call require,$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_DIR)/$(level)/$(level).$(corner).spef \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(level)/$(level).$(mode).$(corner).sdc))))
	@mkdir -p $(VIEWS_WORK)/sdc
	@failed=0; $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),for corner in $(VIEWS_CHECK_CORNERS); do \
	  name=$(VIEWS_WORK)/sdc/$(level).$(mode).$$corner; \
	  for constraints in project handoff; do \
	    sdc=$(call views_constraints,$(level),$(mode)); \
	    test $$constraints = project || sdc=$(VIEWS_DIR)/$(level)/$(level).$(mode).$$corner.sdc; \
	    rm -f $$name.$$constraints.txt; \
	    $(views_level_$(level)) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(VIEWS_DIR)/$(level)/$(level).$$corner.spef \
	    HANDOFF_CONSTRAINTS=$$sdc HANDOFF_SLACKS=$$name.$$constraints.txt \
	    $(call layout,scripts/port_slacks.tcl,$$name.$$constraints.log) || grep -h '^Error' $$name.$$constraints.log; \
	  done; \
	  tclsh scripts/compare_port_slacks.tcl "$(level) $(mode) $$corner" $$name.project.txt $$name.handoff.txt \
	    $(VIEWS_SDC_TOLERANCE_PS) $$name.compare.txt || failed=$$((failed + 1)); \
	done;)) test $$failed -eq 0

# RECONVERGENCE CREDIT AT ONE PORT
# The worst setup and hold paths to CRPR_PORT with their whole clock paths, timed with the project's
# constraints as views-check-sdc times them, and the pin where the launch and capture paths part.
CRPR_PORT ?= scan_out[25]
CRPR_LEVEL ?= eider_ha
CRPR_MODE ?= shift
CRPR_DIR := $(BUILD)/port-crpr/$(VIEWS_REVISION)

views-port-crpr: FLOW_THREADS := $(VIEWS_THREADS)
views-port-crpr:
	$(call require,$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_DIR)/$(CRPR_LEVEL)/$(CRPR_LEVEL).$(corner).spef))
	@mkdir -p $(CRPR_DIR)
	@failed=0; for corner in $(VIEWS_CHECK_CORNERS); do \
	  log='$(CRPR_DIR)/$(CRPR_LEVEL).$(CRPR_MODE).'$$corner.'$(subst [,_,$(subst ],,$(CRPR_PORT)))'.log; \
	  $(views_level_$(CRPR_LEVEL)) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(VIEWS_DIR)/$(CRPR_LEVEL)/$(CRPR_LEVEL).$$corner.spef \
	  HANDOFF_CONSTRAINTS=$(call views_constraints,$(CRPR_LEVEL),$(CRPR_MODE)) CRPR_PORT='$(CRPR_PORT)' \
	  $(call layout,scripts/port_crpr.tcl,$$log) || { grep -h '^Error' $$log; failed=$$((failed + 1)); continue; }; \
	  echo "$(CRPR_LEVEL) $(CRPR_MODE) $$corner: $$log"; grep -E '^(LAUNCH|REFERENCE|COMMON) ' $$log | sed 's/^/  /'; \
	done; test $$failed -eq 0
