# Top-level testbench: every run in Verilator (sim) and in the four-state simulator (sim-4state).
# Each run's log goes to build/tb/logs, and a run passes when its last line is BENCH PASS.

TB_TOP := eider_ha_tb
TB_BUILD := $(BUILD)/tb
TB_FILES := tb/ha_tb_pkg.sv tb/ha_ref_model.sv tb/ha_mc_agent.sv tb/ha_mesh_agent.sv tb/eider_ha_tb.sv
TB_RTL := rtl/ha_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/macros/*.sv)) \
	$(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TB_CASES := $(wildcard tests/cases/*.hex)

# The clock gate of the RTL is a kit cell, taken from the platform's models as a library
TB_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One word per run: the plusargs with ':' for the space between them. The sign-off takes the first twelve,
# in which full_slice, forward, mc_reset and random end with the ingress rate, the held MC requests, the MC
# reset data and the start checks under load. The last four runs repeat those phases alone.
TB_RUNS ?= test=workload:seed=1 test=latency:seed=2 test=chains:seed=3 test=out_of_order:seed=4 \
	test=full_slice:seed=5 test=forward:seed=6 test=snoop_orders:seed=7 test=core_reset:seed=8 \
	test=mc_reset:seed=9 test=config:seed=10 test=random:seed=11 test=entries:seed=12 \
	test=mc_reset_data:seed=13 test=starvation:seed=14 test=ingress_rate:seed=15 test=request_backlog:seed=16
TB_PERIOD_NS := 1.111

# run each entry of TB_RUNS with $(1), a command that takes the plusargs; print one line a run
define tb_runs
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; for run in $(TB_RUNS); do \
	  args="+$$(echo $$run | sed 's/:/ +/g') +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(TB_BUILD)/logs/$(2)-$$(echo $$run | tr ':=' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args > $$log 2>&1; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-32s %-4s %6.2f s  %s\n" "$$run" $$result $$took "$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; \
	echo "$(2): $$failed failed"; test $$failed -eq 0
endef

.PHONY: sim sim-build sim-4state

$(TB_BUILD)/verilator/$(TB_TOP): $(TB_FILES) $(TB_RTL)
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top $(TB_TOP) \
		-Mdir $(TB_BUILD)/verilator -o $(TB_TOP) $(TB_FILES) $(TB_RTL) -v $(TB_CELLS) > $(TB_BUILD)/verilator.log 2>&1 \
		|| { tail -n 30 $(TB_BUILD)/verilator.log; exit 1; }

sim-build: $(TB_BUILD)/verilator/$(TB_TOP)

sim: $(TB_BUILD)/verilator/$(TB_TOP) $(TB_CASES)
	$(call tb_runs,$(TB_BUILD)/verilator/$(TB_TOP),verilator)

# The simulator compiles and runs in one step; $(simulate) comes from the tool layer
$(TB_BUILD)/files.f: $(TB_FILES) $(TB_RTL)
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_FILES) $(TB_RTL) '-v $(TB_CELLS)' > $@

sim-4state: $(TB_BUILD)/files.f $(TB_CASES)
	$(if $(simulate),,$(error the tool layer defines no simulate command))
	$(call tb_runs,$(call simulate,$(TB_BUILD)/files.f,$(TB_TOP)),4state)
