# Revision B0 keeps A0's outline, pins, macro placement and power grid. Each level's final DEF of
# both builds is listed in the layout tool and the two listings are compared. A level that has not
# been built in either folder fails with the missing file named.

REVISION_A0 ?= $(BUILD)
REVISION_B0 ?= $(BUILD)/b0/layout
# labels of the two builds in the report; the 1 GHz grade is compared with B0 the same way
REVISION_LABELS ?= A0 B0
REVISION_CHECKS = $(CHECKS)/revisions

.PHONY: check-revisions check-revisions-slice check-revisions-top

# $(call list_revision,level,build folder,label,extra LEFs)
define list_revision
	@mkdir -p $(REVISION_CHECKS)
	@rm -f $(REVISION_CHECKS)/$(1).$(3).list
	@FLOW_LEFS="$(FLOW_LEFS) $(4)" CHECK_DEF=$(2)/$(1)/final/$(1).def CHECK_LISTING=$(REVISION_CHECKS)/$(1).$(3).list \
		$(call layout,scripts/layout_listing.tcl,$(REVISION_CHECKS)/$(1).$(3).log) \
		|| { grep -h '^Error' $(REVISION_CHECKS)/$(1).$(3).log; echo "no listing of $(2)/$(1)/final/$(1).def"; exit 1; }
endef

# $(call compare_revision,level)
compare_revision = @tclsh scripts/compare_revisions.tcl $(1) $(word 1,$(REVISION_LABELS)) $(REVISION_CHECKS)/$(1).a0.list \
	$(word 2,$(REVISION_LABELS)) $(REVISION_CHECKS)/$(1).b0.list $(REVISION_CHECKS)/$(1).report

# Every level runs, and the target fails if any failed.
check-revisions:
	@failed=""; for level in slice top; do \
	  $(MAKE) --no-print-directory check-revisions-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "revisions differ or cannot be compared:$$failed"; exit 1; fi

check-revisions-slice check-revisions-top: FLOW_THREADS := 1

check-revisions-slice:
	$(call require,$(REVISION_A0)/ha_slice/final/ha_slice.def $(REVISION_B0)/ha_slice/final/ha_slice.def)
	$(call list_revision,ha_slice,$(REVISION_A0),a0,)
	$(call list_revision,ha_slice,$(REVISION_B0),b0,)
	$(call compare_revision,ha_slice)

# Each top is read with its own build's slice abstract.
check-revisions-top:
	$(call require,$(REVISION_A0)/eider_ha/final/eider_ha.def $(REVISION_A0)/ha_slice/abstract/ha_slice.lef \
		$(REVISION_B0)/eider_ha/final/eider_ha.def $(REVISION_B0)/ha_slice/abstract/ha_slice.lef)
	$(call list_revision,eider_ha,$(REVISION_A0),a0,$(REVISION_A0)/ha_slice/abstract/ha_slice.lef)
	$(call list_revision,eider_ha,$(REVISION_B0),b0,$(REVISION_B0)/ha_slice/abstract/ha_slice.lef)
	$(call compare_revision,eider_ha)
