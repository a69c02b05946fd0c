# The 1 GHz speed grade of revision B0: B0's synthesized netlists, placed and routed again for a
# 1000 ps core clock in B0's frame. SLVT cells enter only through setup repair, and hold repair
# takes RVT cells alone.

GRADE_BUILD := $(BUILD)/grade
GRADE_LAYOUT := $(GRADE_BUILD)/layout
GRADE_FRAMES := $(GRADE_BUILD)/frames
GRADE_SLICE_SDC := constraints/ha_slice_1ghz.func.sdc
GRADE_TOP_SDC := constraints/eider_ha_1ghz.func.sdc
GRADE_SETUP_ONLY_CELLS := *_ASAP7_75t_SL
GRADE_HOLD_BARRED_CELLS := *_ASAP7_75t_L *_ASAP7_75t_SL
GRADE_VTS := RVT LVT SLVT
GRADE_LEFS := $(FLOW_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_LIBS_slow := $(call corner_libs,SS,$(GRADE_VTS))

GRADE_LAYOUT_VARS = BUILD=$(abspath $(GRADE_LAYOUT)) FLOW_VTS="$(GRADE_VTS)" \
	FLOW_DONT_USE="$(FLOW_DONT_USE) $(GRADE_SETUP_ONLY_CELLS)" \
	FLOW_SETUP_ONLY_CELLS="$(GRADE_SETUP_ONLY_CELLS)" FLOW_HOLD_BARRED_CELLS="$(GRADE_HOLD_BARRED_CELLS)" \
	FLOW_SCAN_EN_FREE=1 SLICE_FUNC_SDC=$(GRADE_SLICE_SDC) TOP_FUNC_SDC=$(GRADE_TOP_SDC) \
	FLOW_PLACE_HOOK=$(abspath flow/grade/top_place.tcl) FLOW_CLOCK_VT=L \
	SLICE_RTL="$(addprefix $(abspath $(B0_SRC))/,$(SLICE_RTL))" TOP_RTL="$(addprefix $(abspath $(B0_SRC))/,$(TOP_RTL))" \
	SLICE_SYNTH_FROM=$(abspath $(B0_LAYOUT))/ha_slice/synth TOP_SYNTH_FROM=$(abspath $(B0_LAYOUT))/eider_ha/synth \
	SLICE_FLOORPLAN=b0_floorplan TOP_FLOORPLAN=b0_floorplan \
	SLICE_FRAME=$(abspath $(GRADE_FRAMES))/ha_slice.def TOP_FRAME=$(abspath $(GRADE_FRAMES))/eider_ha.def

.PHONY: grade-frames grade-layout grade-slice grade-place grade-top signoff-grade views-grade

# $(call grade_frame,level,LEF files): the frame of B0's final layout of a level
define grade_frame
	@mkdir -p $(GRADE_FRAMES)
	@echo "grade: frame of B0's $(1)"
	@FLOW_LEFS="$(2)" FRAME_SOURCE=$(abspath $(B0_LAYOUT))/$(1)/final/$(1).def FRAME_OUT=$(abspath $(GRADE_FRAMES))/$(1).def \
		$(call layout,flow/b0/frame_def.tcl,$(GRADE_FRAMES)/$(1).log) || { tail -n 20 $(GRADE_FRAMES)/$(1).log; exit 1; }
endef

# The frames are read from what B0's layout has built; make b0-layout builds it.
grade-frames:
	$(call require,$(B0_LAYOUT)/ha_slice/final/ha_slice.def $(B0_LAYOUT)/eider_ha/final/eider_ha.def \
		$(B0_LAYOUT)/ha_slice/abstract/ha_slice.lef $(B0_LAYOUT)/ha_slice/synth/ha_slice.v $(B0_LAYOUT)/eider_ha/synth/eider_ha.v)
	$(call grade_frame,ha_slice,$(FLOW_LEFS))
	$(call grade_frame,eider_ha,$(FLOW_LEFS) $(B0_LAYOUT)/ha_slice/abstract/ha_slice.lef)

# B0 first, then the grade's slice to its views, then its top in a make of its own, which finds the
# slice's views when it starts. The top stops after placement if the strip's worst cut exceeds its
# usable tracks.
grade-layout:
	@$(MAKE) --no-print-directory b0-layout
	@$(MAKE) --no-print-directory grade-frames
	@$(MAKE) --no-print-directory $(GRADE_LAYOUT_VARS) slice-final slice-abstract
	@$(MAKE) --no-print-directory $(GRADE_LAYOUT_VARS) top-place top-cut-count
	@$(MAKE) --no-print-directory $(GRADE_LAYOUT_VARS) top-final

# Stages for the work on timing, on a B0 already built: the slice to its views, and the top to its
# placement with the strip's cut count.
grade-slice: grade-frames
	@$(MAKE) --no-print-directory $(GRADE_LAYOUT_VARS) slice-final slice-abstract

grade-place: grade-slice
	@$(MAKE) --no-print-directory $(GRADE_LAYOUT_VARS) top-place top-cut-count

grade-top: grade-place
	@$(MAKE) --no-print-directory $(GRADE_LAYOUT_VARS) top-final

# PATH CLASSES
# The worst setup path of each class at the slow corner, at 1000 ps: B0's placed levels (3_place,
# ideal clocks) and routed levels (their final SPEF), and the grade's placed levels.
GRADE_CLASSES := $(GRADE_BUILD)/classes

# $(call path_classes,level,layout,SDC,report,slice view folder or empty,SPEF or empty,tree built)
define path_classes
	@mkdir -p $(GRADE_CLASSES)
	@FLOW_LEFS="$(GRADE_LEFS) $(if $(5),$(5)/ha_slice.lef)" FLOW_LIBS_slow="$(GRADE_LIBS_slow) $(if $(5),$(5)/ha_slice_slow.lib)" \
		CLASS_LEVEL=$(1) CLASS_DB=$(2) CLASS_SDC=$(3) CLASS_REPORT=$(abspath $(GRADE_CLASSES))/$(4).txt $(if $(6),CLASS_SPEF=$(6)) CLASS_TREE=$(7) \
		$(call layout,scripts/path_classes.tcl,$(GRADE_CLASSES)/$(4).log) || { tail -n 20 $(GRADE_CLASSES)/$(4).log; exit 1; }
	@echo "== $(4)"; cat $(GRADE_CLASSES)/$(4).txt
endef

.PHONY: grade-path-classes
grade-path-classes:
	@rm -f $(GRADE_CLASSES)/*.paths
	$(call path_classes,ha_slice,$(B0_LAYOUT)/ha_slice/3_place.odb,$(GRADE_SLICE_SDC),b0_slice_place,,,0)
	$(call path_classes,eider_ha,$(B0_LAYOUT)/eider_ha/3_place.odb,$(GRADE_TOP_SDC),b0_top_place,$(B0_LAYOUT)/ha_slice/abstract,,0)
	$(call path_classes,ha_slice,$(B0_LAYOUT)/ha_slice/final/ha_slice.def,$(GRADE_SLICE_SDC),b0_slice_final,,$(B0_LAYOUT)/ha_slice/final/ha_slice.spef,1)
	$(call path_classes,eider_ha,$(B0_LAYOUT)/eider_ha/final/eider_ha.odb,$(GRADE_TOP_SDC),b0_top_final,$(B0_LAYOUT)/ha_slice/abstract,$(B0_LAYOUT)/eider_ha/final/eider_ha.spef,1)
	$(call path_classes,ha_slice,$(GRADE_LAYOUT)/ha_slice/3_place.odb,$(GRADE_SLICE_SDC),grade_slice_place,,,0)
	$(call path_classes,eider_ha,$(GRADE_LAYOUT)/eider_ha/3_place.odb,$(GRADE_TOP_SDC),grade_top_place,$(GRADE_LAYOUT)/ha_slice/abstract,,0)

# SIGN-OFF OF THE GRADE
# The grade to GDS, the whole sign-off of each level, one at a time, the project's checks on its
# layouts, and its comparison with B0, which must stand (make signoff-b0).
GRADE_CHECK_VARS = FLOW_VTS="$(GRADE_VTS)" CHECKS=$(GRADE_BUILD)/checks CHECK_BUILD=$(GRADE_LAYOUT) \
	CHECK_SIGNOFF_NAMES="ha_slice_1ghz eider_ha_1ghz" CHECK_REVISION=B0_1GHZ CHECK_TOP_CONSTRAINTS=eider_ha_1ghz \
	CHECK_SLICE_DESIGN=designs/ha_slice_1ghz.json CHECK_TOP_DESIGN=designs/eider_ha_1ghz.json

signoff-grade:
	@mkdir -p $(GRADE_BUILD)/checks
	@failed=""; \
	echo "=== 1 GHz grade to GDS"; \
	$(MAKE) --no-print-directory grade-layout || failed="$$failed grade-build"; \
	for name in ha_slice_1ghz eider_ha_1ghz; do \
	  echo "=== sign-off of $$name"; \
	  { $(call signoff_whole,$$name); } || failed="$$failed $$name-signoff"; \
	done; \
	$(MAKE) --no-print-directory $(GRADE_CHECK_VARS) checks || failed="$$failed grade-checks"; \
	$(MAKE) --no-print-directory FLOW_VTS="$(GRADE_VTS)" CHECKS=$(GRADE_BUILD)/checks REVISION_A0=$(B0_LAYOUT) \
	  REVISION_B0=$(GRADE_LAYOUT) REVISION_LABELS="B0 B0_1GHZ" check-revisions || failed="$$failed grade-against-b0"; \
	if [ -n "$$failed" ]; then echo "GRADE SIGN-OFF FAILED:$$failed"; exit 1; fi; \
	echo "GRADE SIGN-OFF PASSED: every level and check"

# Hand-off views of the grade, with its own constraints where it has them.
views-grade:
	@$(MAKE) --no-print-directory views VIEWS_REVISION=B0_1GHZ VIEWS_FROM=$(GRADE_LAYOUT) VIEWS_CONSTRAINTS_TAG=_1ghz \
		FLOW_VTS="$(GRADE_VTS)"

# CUT COUNT OF THE STRIP
# The plan's count at placement and, by the same pin spans, on the final layout. The placed count
# stops the flow above 100% (make grade-place); this target only reports both.
.PHONY: grade-cut-count
grade-cut-count:
	$(call require,$(GRADE_LAYOUT)/eider_ha/3_place.def $(GRADE_LAYOUT)/eider_ha/final/eider_ha.def)
	@mkdir -p $(GRADE_CLASSES)
	@for stage in 3_place final/eider_ha; do \
	  report=$(GRADE_CLASSES)/cut_count_$$(basename $$stage).txt; \
	  CUT_LEFS="$(GRADE_LEFS) $(GRADE_LAYOUT)/ha_slice/abstract/ha_slice.lef" CUT_DEF=$(GRADE_LAYOUT)/eider_ha/$$stage.def \
	    CUT_REPORT=$$report $(call layout,scripts/cut_count.tcl,$$report.log); \
	  echo "$$stage: $$(tail -n 1 $$report)"; \
	done

# POWER BESIDE B0
# Each level's power from its sign-off run (the bench's workload at TT), and the part of it that the
# cells and the macros' views give, split into internal, switching and leakage, with the leakage by
# threshold voltage, for B0 and the grade.
.PHONY: grade-power
grade-power:
	@failed=0; for name in ha_slice_b0 ha_slice_1ghz eider_ha_b0 eider_ha_1ghz; do \
	  echo "$$name: sign-off power with the macro estimates $$(grep -o '"power_mw": [0-9.]*' $(BUILD)/signoff/$$name/report.json | cut -d' ' -f2) mW"; \
	  tclsh scripts/power_split.tcl $$name $(BUILD)/signoff/$$name/power/instances.tsv || failed=1; \
	done; test $$failed -eq 0
