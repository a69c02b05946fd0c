# Revision B0 on a patched copy of the frozen sources. Of these targets only b0-start-cells runs in ci.

B0_BUILD := $(BUILD)/b0
B0_SRC := $(B0_BUILD)/src
B0_TB := $(B0_BUILD)/tb
B0_PATCHES := eco/b0-rtl.patch $(wildcard eco/b0-tb.patch)
B0_INPUTS := $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tests/*/*) $(B0_PATCHES)
B0_RTL := rtl/ha_pkg.sv $(foreach area,common macros slice top,$(addprefix rtl/$(area)/,$(sort $(notdir $(wildcard rtl/$(area)/*.sv)))))
B0_TB_TOP := eider_ha_tb
B0_TB_FILES := tb/ha_tb_pkg.sv tb/ha_ref_model.sv tb/ha_mc_agent.sv tb/ha_mesh_agent.sv tb/eider_ha_tb.sv

.PHONY: b0-src b0-patch b0-tb-patch b0-sim b0-lint

# SOURCES
b0-src: $(B0_SRC)/.applied

$(B0_BUILD)/src.stamp: FORCE
	$(call stamp,$@,$(B0_INPUTS),)

$(B0_SRC)/.applied: $(B0_BUILD)/src.stamp
	@rm -rf $(B0_SRC).new && mkdir -p $(B0_SRC).new
	@cp -r rtl tb tests $(B0_SRC).new/
	@for patch in $(B0_PATCHES); do \
	  echo "b0: applying $$patch"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(B0_SRC).new < $$patch || exit 1; \
	done
	@touch $(B0_SRC).new/.applied
	@rm -rf $(B0_SRC) && mv $(B0_SRC).new $(B0_SRC)

# The RTL patch is made from an edited copy of rtl/, by default the one in $(B0_SRC). Edit it
# there, then run b0-patch before the next b0-src, which replaces the copy.
B0_EDIT ?= $(B0_SRC)

b0-patch:
	@test -d $(B0_EDIT)/rtl || { echo "b0: no edited copy in $(B0_EDIT)/rtl"; exit 1; }
	@for file in $$( { cd rtl && find . -type f; cd $(abspath $(B0_EDIT))/rtl && find . -type f; } | sed 's|^\./||' | sort -u); do \
	  diff -uN --label a/rtl/$$file --label b/rtl/$$file rtl/$$file $(B0_EDIT)/rtl/$$file; \
	  test $$? -le 1 || exit 1; \
	done > eco/b0-rtl.patch.new
	@mv eco/b0-rtl.patch.new eco/b0-rtl.patch
	@echo "b0: eco/b0-rtl.patch has $$(grep -c '^+++ ' eco/b0-rtl.patch) files"

# The testbench patch is made the same way from the edited copy's tb/ and tests/.
b0-tb-patch:
	@test -d $(B0_EDIT)/tb || { echo "b0: no edited copy in $(B0_EDIT)/tb"; exit 1; }
	@for area in tb tests; do \
	  for file in $$( { cd $$area && find . -type f; cd $(abspath $(B0_EDIT))/$$area && find . -type f; } | sed 's|^\./||' | sort -u); do \
	    diff -uN --label a/$$area/$$file --label b/$$area/$$file $$area/$$file $(B0_EDIT)/$$area/$$file; \
	    test $$? -le 1 || exit 1; \
	  done; \
	done > eco/b0-tb.patch.new
	@mv eco/b0-tb.patch.new eco/b0-tb.patch
	@echo "b0: eco/b0-tb.patch has $$(grep -c '^+++ ' eco/b0-tb.patch) files"

# LINT
# Warnings inside the kit's cell models and constants of the shared package that one level does
# not use are waived. Any other warning fails.
B0_LINT_WAIVERS := $(B0_BUILD)/lint/waivers.vlt

$(B0_LINT_WAIVERS): mk/b0.mk
	@mkdir -p $(dir $@)
	@printf '%s\n' '`verilator_config' 'lint_off -file "$(TB_CELLS)"' \
	  'lint_off -rule UNUSEDPARAM -file "*rtl/ha_pkg.sv"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*rtl/ha_pkg.sv" -match "*function variable*"' > $@

b0-lint: $(B0_SRC)/.applied $(B0_LINT_WAIVERS)
	@for top in ha_slice eider_ha; do \
	  (cd $(B0_SRC) && verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $$top \
	    $(abspath $(B0_LINT_WAIVERS)) $(B0_RTL) -v $(TB_CELLS)) > $(B0_BUILD)/lint/$$top.log 2>&1 \
	    && echo "b0 lint $$top: clean" \
	    || { grep '^%' $(B0_BUILD)/lint/$$top.log; echo "b0 lint $$top: FAIL"; exit 1; }; \
	done

# BENCH
# The bench runs of sim.mk, built from the patched copy and run with its test cases.
$(B0_TB)/verilator/$(B0_TB_TOP): $(B0_SRC)/.applied
	@mkdir -p $(B0_TB)/verilator
	cd $(B0_SRC) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top $(B0_TB_TOP) \
		-Mdir $(abspath $(B0_TB))/verilator -o $(B0_TB_TOP) $(B0_TB_FILES) $(B0_RTL) -v $(TB_CELLS) \
		> $(abspath $(B0_TB))/verilator.log 2>&1 || { tail -n 30 $(B0_TB)/verilator.log; exit 1; }

b0-sim: TB_BUILD := $(B0_TB)
b0-sim: $(B0_TB)/verilator/$(B0_TB_TOP)
	$(call tb_runs,$(B0_TB)/verilator/$(B0_TB_TOP) +cases=$(B0_SRC)/tests/cases,verilator)

# The 1 GHz grade runs the same bench with core_clk at 1000 ps and mc_clk at 1250 ps, logs apart.
.PHONY: b0-sim-1ghz

b0-sim-1ghz: TB_BUILD := $(B0_BUILD)/tb-1ghz
b0-sim-1ghz: TB_PERIOD_NS := 1.0
b0-sim-1ghz: $(B0_TB)/verilator/$(B0_TB_TOP)
	$(call tb_runs,$(B0_TB)/verilator/$(B0_TB_TOP) +cases=$(B0_SRC)/tests/cases +mc_period_ns=1.25,verilator)

# START CELLS
# B0's standard-cell area at the start of layout, from its synthesized slice with scan flops. The
# floorplan checks of A0 measure B0's start utilization with it.
B0_START_CELLS = $(B0_BUILD)/start/ha_slice_cells.txt

.PHONY: b0-start-cells
b0-start-cells: $(B0_SRC)/.applied
	@$(MAKE) --no-print-directory BUILD=$(abspath $(B0_BUILD))/start \
		SLICE_RTL="$(addprefix $(abspath $(B0_SRC))/,$(SLICE_RTL))" slice-synth
	@FLOW_CORNERS=slow CHECK_NETLIST=$(B0_BUILD)/start/ha_slice/synth/ha_slice.v CHECK_START_CELLS=$(B0_START_CELLS) \
		$(call layout,scripts/start_cells.tcl,$(B0_BUILD)/start/start_cells.log) \
		|| { tail -n 20 $(B0_BUILD)/start/start_cells.log; exit 1; }
	@grep -h '^START CELLS' $(B0_BUILD)/start/start_cells.log

# LAYOUT
# B0 is laid out in A0's frame. The flow's stages run on B0's netlists in a build folder of their own,
# with a floorplan stage that takes outline, pins, macros, taps, obstructions and grid from A0's final
# layout of the same level, and every standard cell from B0's netlist.
B0_LAYOUT := $(B0_BUILD)/layout
B0_FRAMES := $(B0_BUILD)/frames
B0_LAYOUT_VARS = BUILD=$(abspath $(B0_LAYOUT)) \
	SLICE_RTL="$(addprefix $(abspath $(B0_SRC))/,$(SLICE_RTL))" TOP_RTL="$(addprefix $(abspath $(B0_SRC))/,$(TOP_RTL))" \
	SLICE_FLOORPLAN=b0_floorplan TOP_FLOORPLAN=b0_floorplan SLICE_ROUTED=5_swap \
	SLICE_FRAME=$(abspath $(B0_FRAMES))/ha_slice.def TOP_FRAME=$(abspath $(B0_FRAMES))/eider_ha.def

.PHONY: b0-frames b0-layout

# $(call b0_frame,level,LEF files): the frame of A0's final layout of a level
define b0_frame
	@mkdir -p $(B0_FRAMES)
	@echo "b0: frame of A0's $(1)"
	@FLOW_LEFS="$(2)" FRAME_SOURCE=$(abspath $(BUILD))/$(1)/final/$(1).def FRAME_OUT=$(abspath $(B0_FRAMES))/$(1).def \
		$(call layout,flow/b0/frame_def.tcl,$(B0_FRAMES)/$(1).log) || { tail -n 20 $(B0_FRAMES)/$(1).log; exit 1; }
endef

b0-frames: slice-final top-final
	$(call b0_frame,ha_slice,$(FLOW_LEFS))
	$(call b0_frame,eider_ha,$(TOP_LEFS))

# The top is made in a make of its own, which finds B0's slice views when it starts.
b0-layout: $(B0_SRC)/.applied b0-frames
	@$(MAKE) --no-print-directory $(B0_LAYOUT_VARS) slice-final slice-abstract
	@$(MAKE) --no-print-directory $(B0_LAYOUT_VARS) top-final

# SIGN-OFF OF B0
# B0 laid out in A0's frame, then the whole sign-off of each level, one at a time, the project's checks
# on B0's layouts and the comparison of the two revisions. A0's layouts must stand (make signoff).
B0_CHECK_VARS = CHECKS=$(B0_BUILD)/checks CHECK_BUILD=$(B0_LAYOUT) CHECK_SIGNOFF_NAMES="ha_slice_b0 eider_ha_b0" CHECK_REVISION=B0 \
	CHECK_SLICE_DESIGN=designs/ha_slice_b0.json CHECK_TOP_DESIGN=designs/eider_ha_b0.json

.PHONY: signoff-b0

signoff-b0:
	@mkdir -p $(B0_BUILD)/checks
	@failed=""; \
	echo "=== B0 to GDS"; \
	$(MAKE) --no-print-directory b0-layout || failed="$$failed b0-build"; \
	for name in ha_slice_b0 eider_ha_b0; do \
	  echo "=== sign-off of $$name"; \
	  { $(call signoff_whole,$$name); } || failed="$$failed $$name-signoff"; \
	done; \
	$(MAKE) --no-print-directory $(B0_CHECK_VARS) checks || failed="$$failed b0-checks"; \
	$(MAKE) --no-print-directory check-revisions || failed="$$failed revisions"; \
	if [ -n "$$failed" ]; then echo "B0 SIGN-OFF FAILED:$$failed"; exit 1; fi; \
	echo "B0 SIGN-OFF PASSED: every level and check"
