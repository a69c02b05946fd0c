# The test command: sign-off of sources, bench, mutants and coverage at both levels, the slice through global placement,
# equivalence of that netlist, the early sign-off of every level and the floorplan targets.
CI_LOG := $(BUILD)/ci
CI_STEPS := ci-lock-slice ci-lock-top ci-place ci-equivalence ci-early-slice ci-early-top ci-floorplan

.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CI_LOG)
	@rm -f $(CI_LOG)/*.status
	@for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	    echo pass > $(CI_LOG)/$$step.status; echo "$$step: pass"; \
	  else \
	    echo fail > $(CI_LOG)/$$step.status; echo "$$step: FAIL"; tail -40 $(CI_LOG)/$$step.log; \
	  fi; \
	done
	@passed=$$(grep -l pass $(CI_LOG)/*.status | wc -l); failed=$$(grep -l fail $(CI_LOG)/*.status | wc -l); \
	 echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-lock-slice:
	signoff run signoff/ha_slice.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci-ha_slice

ci-lock-top:
	signoff run signoff/eider_ha.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci-eider_ha

ci-place: slice-place

ci-equivalence: slice-equivalence

ci-early-slice: slice-early-def
	signoff run signoff/ha_slice.toml --early $(BUILD)/ha_slice/3_place.def -j $(THREADS)

ci-early-top: top-synth
	signoff run signoff/eider_ha.toml --early $(BUILD)/eider_ha/synth/eider_ha.v -j $(THREADS)

ci-floorplan: slice-check-floorplan
