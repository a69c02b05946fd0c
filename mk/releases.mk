# RELEASE COMPARISON
RELEASE_FROM ?=
RELEASE_FROM_NAME ?= 1.0
RELEASE_NAME ?= 1.1
# Sign-off configurations that hold the power feed points: a file, or REVISION:PATH from git
RELEASE_FROM_POWER ?= aacca8b:signoff/eider_ha.toml
RELEASE_POWER ?= signoff/eider_ha.toml
RELEASE_CHECKS = $(CHECKS)/releases

.PHONY: compare-releases

# $(call list_release,level,build folder,tag,extra LEFs)
define list_release
	@mkdir -p $(RELEASE_CHECKS)
	@rm -f $(RELEASE_CHECKS)/$(1).$(3).list
	@FLOW_LEFS="$(FLOW_LEFS) $(4)" CHECK_DEF=$(2)/$(1)/final/$(1).def CHECK_LISTING=$(RELEASE_CHECKS)/$(1).$(3).list \
		$(call layout,scripts/layout_listing.tcl,$(RELEASE_CHECKS)/$(1).$(3).log) \
		|| { grep -h '^Error' $(RELEASE_CHECKS)/$(1).$(3).log; echo "no listing of $(2)/$(1)/final/$(1).def"; exit 1; }
endef

compare-releases: FLOW_THREADS := 1

# Lists this build's final layouts and an earlier release's and sums up their differences for the
# integration notes. Differences never fail the target, since a new release is expected to move
# things. A missing file, a listing cut short or a line that cannot be read does. Each top is read
# with its own build's slice abstract.
compare-releases:
	@test -n "$(RELEASE_FROM)" || { echo "RELEASE_FROM must name the build folder of release $(RELEASE_FROM_NAME)"; exit 1; }
	$(call require,$(foreach build,$(RELEASE_FROM) $(BUILD),$(build)/ha_slice/final/ha_slice.def \
		$(build)/ha_slice/abstract/ha_slice.lef $(build)/eider_ha/final/eider_ha.def))
	$(call list_release,ha_slice,$(RELEASE_FROM),from,)
	$(call list_release,ha_slice,$(BUILD),to,)
	$(call list_release,eider_ha,$(RELEASE_FROM),from,$(RELEASE_FROM)/ha_slice/abstract/ha_slice.lef)
	$(call list_release,eider_ha,$(BUILD),to,$(BUILD)/ha_slice/abstract/ha_slice.lef)
	@$(or $(PYTHON_EXE),python3) scripts/compare_releases.py --names $(RELEASE_FROM_NAME) $(RELEASE_NAME) \
		--builds $(RELEASE_FROM) $(BUILD) \
		--slice $(RELEASE_CHECKS)/ha_slice.from.list $(RELEASE_CHECKS)/ha_slice.to.list \
		--top $(RELEASE_CHECKS)/eider_ha.from.list $(RELEASE_CHECKS)/eider_ha.to.list \
		--power $(RELEASE_FROM_POWER) $(RELEASE_POWER) --report $(RELEASE_CHECKS)/releases.report
