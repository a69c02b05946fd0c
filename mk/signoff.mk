# Sign-off of every level, and the project's own checks of what the sign-off command does not
# measure. The checks read what the flows have built and never build it themselves: a level that
# has not been built fails its check with the missing file named.

CHECKS := $(BUILD)/checks
# The build folder that holds the levels' layouts, the sign-off reports and the design files that the
# checks judge; another revision's layouts are checked by naming its own.
CHECK_BUILD := $(BUILD)
CHECK_SIGNOFF_NAMES := ha_slice eider_ha
CHECK_SLICE_DESIGN := designs/ha_slice.json
CHECK_TOP_DESIGN := design.json
CHECK_REVISION := A0
SIGNOFF_THREADS := 4
SIGNOFF_LEVELS := ha_slice eider_ha
CHECK_SLICE_FINAL := $(CHECK_BUILD)/ha_slice/final
CHECK_TOP_BUILD := $(CHECK_BUILD)/eider_ha
CHECK_TOP_FINAL := $(CHECK_TOP_BUILD)/final
CHECK_SLICE_COPIES := 4
# the top's constraints, as constraints/NAME.MODE.sdc
CHECK_TOP_CONSTRAINTS := eider_ha

# $(call require,files): stops with the missing files named
require = @missing=""; for file in $(1); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "not built:$$missing"; exit 1; fi

.PHONY: signoff release checks check-scan check-scan-slice check-scan-top check-reset check-reset-slice \
	check-reset-top check-flat-timing check-clock-tree check-slvt check-top-floorplan check-ir-sum report-cells

# CELL MODELS
# The kit models the RVT cells only. The LVT and SLVT cells behave alike, so run-time copies under
# their names serve them.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))

$(CHECKS)/cells/models.f:
	@mkdir -p $(CHECKS)/cells
	@for vt in R L SL; do for file in $(CELL_MODEL_FILES); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODEL_DIR)/$$file > $(CHECKS)/cells/$${vt}_$$file; \
	  echo "-v $(abspath $(CHECKS))/cells/$${vt}_$$file"; done; done > $@

# SCAN SHIFT
# Each chain is traced in the routed netlist for its length and polarity, the length is held to the
# flow's chain report, and a random pattern is shifted through every chain at once.
check-scan: check-scan-slice check-scan-top

# $(call scan_shift,level,netlists,expected lengths,defines)
define scan_shift
	@mkdir -p $(CHECKS)/scan
	@echo "scan shift: $(1)"
	@FLOW_LEFS="$(FLOW_LEFS)" CHECK_NETLISTS="$(abspath $(2))" CHECK_TOP=$(1) CHECK_EXPECTED=$(3) \
		CHECK_OUT=$(CHECKS)/scan/$(1).chains $(call layout,scripts/scan_trace.tcl,$(CHECKS)/scan/$(1)_trace.log) \
		|| { grep -E '^(chain|Error)' $(CHECKS)/scan/$(1)_trace.log; exit 1; }
	@printf '%s\n' $(4) +chains=$(abspath $(CHECKS))/scan/$(1).chains scripts/scan_shift_tb.sv $(2) $(MACRO_MODELS) \
		> $(CHECKS)/scan/$(1).f
	@cat $(CHECKS)/cells/models.f >> $(CHECKS)/scan/$(1).f
	@$(call simulate_netlist,$(CHECKS)/scan/$(1).f,scan_shift_tb) > $(CHECKS)/scan/$(1).log 2>&1; \
		status=$$?; grep -E '^(chain|SCAN|ERROR)' $(CHECKS)/scan/$(1).log; exit $$status
endef

check-scan-slice: $(CHECKS)/cells/models.f
	$(call require,$(CHECK_SLICE_FINAL)/ha_slice.v $(CHECK_BUILD)/ha_slice/reports/scan_chains.txt)
	@mkdir -p $(CHECKS)/scan
	@awk '{ split($$1, bit, /[][]/); print bit[2], $$2 }' $(CHECK_BUILD)/ha_slice/reports/scan_chains.txt \
		> $(CHECKS)/scan/ha_slice.expected
	$(call scan_shift,ha_slice,$(CHECK_SLICE_FINAL)/ha_slice.v,$(CHECKS)/scan/ha_slice.expected,+define+SCAN_CHAINS=5)

# A top chain below 20 runs through slice chain (number mod 5) of slice (number / 5).
check-scan-top: $(CHECKS)/cells/models.f
	$(call require,$(CHECK_TOP_FINAL)/eider_ha.v $(CHECK_SLICE_FINAL)/ha_slice.v \
		$(CHECK_TOP_BUILD)/reports/scan_chains.txt $(CHECK_BUILD)/ha_slice/reports/scan_chains.txt)
	@mkdir -p $(CHECKS)/scan
	@{ awk '{ split($$1, bit, /[][]/); print bit[2], $$2 }' $(CHECK_TOP_BUILD)/reports/scan_chains.txt; \
	   for slice in $$(seq 0 $$(( $(CHECK_SLICE_COPIES) - 1 ))); do \
	     awk -v slice=$$slice '{ split($$1, bit, /[][]/); print 5 * slice + bit[2], $$2 }' $(CHECK_BUILD)/ha_slice/reports/scan_chains.txt; \
	   done; } > $(CHECKS)/scan/eider_ha.expected
	$(call scan_shift,eider_ha,$(CHECK_SLICE_FINAL)/ha_slice.v $(CHECK_TOP_FINAL)/eider_ha.v,$(CHECKS)/scan/eider_ha.expected,+define+SCAN_CHAINS=34 +define+SCAN_TOP)

# RESET FROM UNKNOWN
# The RTL of each level in four states: no valid, ready or credit output unknown after reset.
check-reset: check-reset-slice check-reset-top

# $(call reset_unknown,level,design file,defines)
define reset_unknown
	@mkdir -p $(CHECKS)/reset
	@echo "reset from unknown: $(1)"
	@{ printf '%s\n' $(3) scripts/reset_unknown_tb.sv; \
	   sed -n '/"files"/,/\]/p' $(2) | grep -o '"[^"]*rtl/[^"]*"' | tr -d '"'; \
	   printf '%s\n' $(MACRO_MODELS) "-v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v"; } > $(CHECKS)/reset/$(1).f
	@$(call simulate,$(CHECKS)/reset/$(1).f,reset_unknown_tb) > $(CHECKS)/reset/$(1).log 2>&1; \
		status=$$?; grep -E '^(reset|after|RESET|ERROR)' $(CHECKS)/reset/$(1).log; exit $$status
endef

check-reset-slice:
	$(call reset_unknown,ha_slice,$(CHECK_SLICE_DESIGN),)

check-reset-top:
	$(call reset_unknown,eider_ha,$(CHECK_TOP_DESIGN),+define+RESET_TOP)

# FLAT TIMING
# The top's netlist and SPEF with each slice copy's own, in both modes at the slow and fast corners,
# one session each.
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

check-flat-timing: FLOW_THREADS := $(SIGNOFF_THREADS)
check-flat-timing:
	$(call require,$(CHECK_TOP_FINAL)/eider_ha.v $(CHECK_TOP_FINAL)/eider_ha.spef \
		$(CHECK_SLICE_FINAL)/ha_slice.v $(CHECK_SLICE_FINAL)/ha_slice.spef)
	@mkdir -p $(CHECKS)/flat
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  CHECK_TOP=eider_ha CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/$(CHECK_TOP_CONSTRAINTS).$$mode.sdc \
	  CHECK_NETLIST=$(CHECK_TOP_FINAL)/eider_ha.v CHECK_SPEF=$(CHECK_TOP_FINAL)/eider_ha.spef \
	  CHECK_BLOCK_NETLIST=$(CHECK_SLICE_FINAL)/ha_slice.v CHECK_BLOCK_SPEF=$(CHECK_SLICE_FINAL)/ha_slice.spef \
	  CHECK_BLOCK_INSTANCES="$$(seq -f 'u_slice%g' 0 $$(( $(CHECK_SLICE_COPIES) - 1 )))" \
	  CHECK_REPORT=$(CHECKS)/flat/$${mode}_$$corner \
	  $(call layout,scripts/flat_timing.tcl,$(CHECKS)/flat/$${mode}_$$corner.log) || failed=$$((failed + 1)); \
	  grep -h -E '^(FLAT TIMING|Error)' $(CHECKS)/flat/$${mode}_$$corner.log || echo "flat timing $$mode $$corner: no result"; \
	done; done; test $$failed -eq 0

# CLOCK TREE ACROSS THE LEVELS
# Clock arrival at every register, register-file and RAM clock pin of the flat top, by area and
# group, in both modes at the slow and fast corners. Budgets in ps.
CLOCK_OFFSET_PS := 10
CLOCK_SKEW_PS := core_clk 35 mc_clk 40
CLOCK_MEAN_PS_slow := core_clk 450 mc_clk 450
CLOCK_MEAN_PS_fast := core_clk 250 mc_clk 250

check-clock-tree: FLOW_THREADS := $(SIGNOFF_THREADS)
check-clock-tree:
	$(call require,$(CHECK_TOP_FINAL)/eider_ha.v $(CHECK_TOP_FINAL)/eider_ha.spef \
		$(CHECK_SLICE_FINAL)/ha_slice.v $(CHECK_SLICE_FINAL)/ha_slice.spef)
	@mkdir -p $(CHECKS)/clock
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  CHECK_TOP=eider_ha CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/$(CHECK_TOP_CONSTRAINTS).$$mode.sdc \
	  CHECK_NETLIST=$(CHECK_TOP_FINAL)/eider_ha.v CHECK_SPEF=$(CHECK_TOP_FINAL)/eider_ha.spef \
	  CHECK_BLOCK_NETLIST=$(CHECK_SLICE_FINAL)/ha_slice.v CHECK_BLOCK_SPEF=$(CHECK_SLICE_FINAL)/ha_slice.spef \
	  CHECK_BLOCK_INSTANCES="$$(seq -f 'u_slice%g' 0 $$(( $(CHECK_SLICE_COPIES) - 1 )))" \
	  CHECK_OFFSET_PS="$(CLOCK_OFFSET_PS)" CHECK_SKEW_PS="$(CLOCK_SKEW_PS)" CHECK_MEAN_PS="$$(if [ $$corner = slow ]; then echo '$(CLOCK_MEAN_PS_slow)'; else echo '$(CLOCK_MEAN_PS_fast)'; fi)" \
	  CHECK_REPORT=$(CHECKS)/clock/$${mode}_$$corner \
	  $(call layout,scripts/clock_report.tcl,$(CHECKS)/clock/$${mode}_$$corner.log) || failed=$$((failed + 1)); \
	  grep -h -E '^(PASS|FAIL|CLOCK TREE|Error)' $(CHECKS)/clock/$${mode}_$$corner.log \
	    || echo "clock tree $$mode $$corner: no result"; \
	done; done; test $$failed -eq 0

# SLVT SHARE
SLVT_LIMIT_PCT := 25

check-slvt:
	@failed=0; \
	for netlist in $(CHECK_SLICE_FINAL)/ha_slice.v $(CHECK_TOP_FINAL)/eider_ha.v; do \
	  if [ -f $$netlist ]; then \
	    tclsh scripts/slvt_share.tcl $$(basename $$netlist .v) $(SLVT_LIMIT_PCT) $$netlist || failed=$$((failed + 1)); \
	  else \
	    echo "not built: $$netlist"; failed=$$((failed + 1)); \
	  fi; \
	done; test $$failed -eq 0

# FLOORPLAN OF THE TOP
check-top-floorplan: FLOW_THREADS := $(SIGNOFF_THREADS)
check-top-floorplan: $(if $(filter A0,$(CHECK_REVISION)),b0-start-cells)
	$(call require,$(CHECK_TOP_FINAL)/eider_ha.def $(CHECK_BUILD)/ha_slice/abstract/ha_slice.lef \
		$(CHECK_BUILD)/ha_slice/reports/2_floorplan_area.txt $(BUILD)/ha_slice/reports/2_floorplan_area.txt)
	@mkdir -p $(CHECKS)/floorplan
	@CHECK_REVISION=$(CHECK_REVISION) CHECK_DEF=$(CHECK_TOP_FINAL)/eider_ha.def CHECK_BLOCK_LEF=$(CHECK_BUILD)/ha_slice/abstract/ha_slice.lef \
		CHECK_BLOCK_FIGURES=$(CHECK_BUILD)/ha_slice/reports/2_floorplan_area.txt \
		CHECK_A0_FIGURES=$(BUILD)/ha_slice/reports/2_floorplan_area.txt CHECK_B0_CELLS=$(B0_START_CELLS) \
		$(call layout,scripts/check_top_floorplan.tcl,$(CHECKS)/floorplan/eider_ha.log); \
		status=$$?; sed -n '/^TOP FLOORPLAN CHECK/,$$p' $(CHECKS)/floorplan/eider_ha.log; \
		grep -h '^Error' $(CHECKS)/floorplan/eider_ha.log; exit $$status

# IR DROP OVER THE LEVELS
IR_LIMIT_PCT := 3

check-ir-sum:
	@tclsh scripts/ir_sum.tcl $(IR_LIMIT_PCT) $(foreach name,$(CHECK_SIGNOFF_NAMES),$(BUILD)/signoff/$(name)/report.json)

# ALL CHECKS
# Every check runs, and the target fails if any failed.
CHECK_TARGETS := check-scan-slice check-scan-top check-reset-slice check-reset-top check-flat-timing \
	check-clock-tree check-slvt check-top-floorplan check-ir-sum

checks:
	@mkdir -p $(CHECKS)
	@failed=""; for check in $(CHECK_TARGETS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "all checks passed"

# SIGN-OFF OF EVERY LEVEL
# Builds each level to GDS, the slice first since the top reads its views, and runs the whole
# sign-off of each, one at a time, then the checks; then the same for revision B0 in A0's frame with
# the comparison of the revisions, and for the 1 GHz grade in B0's frame with its comparison with B0,
# and the hand-off views of all three. Every step runs, and the target fails if any failed. With SLICE_ECO=1 the slice's routed database is signed off for its parasitics first and
# then goes through an ECO round. SIGNOFF_RECORD=--record renews runs/signoff.csv.
SLICE_ECO ?=
SIGNOFF_RECORD ?=

# $(call signoff_whole,level): one whole run at a time on the machine, so it waits for any other
signoff_whole = while pgrep -af 'signoff run' | grep -v -e '--only' -e '--early' | grep -q .; do \
	echo "waiting for another whole sign-off to end"; sleep 60; done; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(CHECKS)/signoff_$(1).log 2>&1; \
	status=$$?; tail -n 1 $(CHECKS)/signoff_$(1).log; test $$status -eq 0

signoff:
	@mkdir -p $(CHECKS)
	@failed=""; routed=5_route; \
	if [ -n "$(SLICE_ECO)" ]; then \
	  routed=5_eco; \
	  $(MAKE) --no-print-directory slice-final \
	  && signoff run signoff/ha_slice.toml --only parasitics -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ha_slice-route \
	  && $(MAKE) --no-print-directory slice-eco SLICE_SIGNOFF_PARASITICS=$(BUILD)/signoff/ha_slice-route/parasitics \
	  || failed="$$failed slice-eco"; \
	fi; \
	echo "=== ha_slice to GDS"; \
	$(MAKE) --no-print-directory SLICE_ROUTED=$$routed slice-final slice-abstract || failed="$$failed ha_slice-build"; \
	echo "=== sign-off of ha_slice"; \
	{ $(call signoff_whole,ha_slice); } || failed="$$failed ha_slice-signoff"; \
	echo "=== eider_ha to GDS"; \
	$(MAKE) --no-print-directory SLICE_ROUTED=$$routed top-final || failed="$$failed eider_ha-build"; \
	echo "=== sign-off of eider_ha"; \
	{ $(call signoff_whole,eider_ha); } || failed="$$failed eider_ha-signoff"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory SLICE_ROUTED=$$routed report-cells || failed="$$failed report-cells"; \
	echo "=== revision B0"; \
	$(MAKE) --no-print-directory signoff-b0 || failed="$$failed b0"; \
	echo "=== 1 GHz grade of B0"; \
	$(MAKE) --no-print-directory signoff-grade || failed="$$failed grade"; \
	echo "=== hand-off views"; \
	$(MAKE) --no-print-directory views VIEWS_REVISION=A0 || failed="$$failed views-A0"; \
	$(MAKE) --no-print-directory views VIEWS_REVISION=B0 VIEWS_FROM=$(B0_LAYOUT) || failed="$$failed views-B0"; \
	$(MAKE) --no-print-directory views-grade || failed="$$failed views-B0_1GHZ"; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PASSED: every level and check of both revisions and the 1 GHz grade"

# RELEASE
# The sign-off's release bars at every configuration, on what make signoff has built; it builds nothing.
RELEASE_NAMES := ha_slice eider_ha ha_slice_b0 eider_ha_b0 ha_slice_1ghz eider_ha_1ghz

release:
	@mkdir -p $(CHECKS)
	@failed=""; for name in $(RELEASE_NAMES); do \
	  echo "=== release sign-off of $$name"; \
	  while pgrep -af 'signoff run' | grep -v -e '--only' -e '--early' | grep -q .; do \
	    echo "waiting for another whole sign-off to end"; sleep 60; done; \
	  signoff run signoff/$$name.toml --release -j $(SIGNOFF_THREADS) > $(CHECKS)/release_$$name.log 2>&1 \
	    || failed="$$failed $$name"; \
	  tail -n 1 $(CHECKS)/release_$$name.log; \
	done; \
	if [ -n "$$failed" ]; then echo "RELEASE FAILED:$$failed"; exit 1; fi; \
	echo "RELEASE PASSED: every configuration"

# CELLS BY CLASS
# Not a check: the placed cells of each level by what put them there, and the top's hold cells by
# the endpoints that they serve.
report-cells:
	$(call require,$(CHECK_SLICE_FINAL)/ha_slice.def $(CHECK_TOP_FINAL)/eider_ha.def $(CHECK_TOP_FINAL)/eider_ha.odb)
	@mkdir -p $(CHECKS)/cells
	@tclsh scripts/cell_classes.tcl ha_slice $(CHECK_SLICE_FINAL)/ha_slice.def $(CHECK_BUILD)/ha_slice/synth/ha_slice.v \
		$(CHECK_BUILD)/ha_slice/$(SLICE_ROUTED).v
	@tclsh scripts/cell_classes.tcl eider_ha $(CHECK_TOP_FINAL)/eider_ha.def $(CHECK_BUILD)/eider_ha/synth/eider_ha.v \
		$(CHECK_BUILD)/eider_ha/5_route.v
	@CHECK_DB=$(CHECK_TOP_FINAL)/eider_ha.odb $(call layout,scripts/hold_cells.tcl,$(CHECKS)/cells/hold_cells.log) \
		&& sed -n '/^HOLD CELLS/,$$p' $(CHECKS)/cells/hold_cells.log
