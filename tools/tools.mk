# Commands of synthesis, layout, simulation and equivalence checking. The areas' make files use
# these variables and never name a tool.

# SYNTHESIS
# $(call synthesize,top,output folder,SDC,file list); modules in SYNTH_BLACKBOXES stay boxes
synthesize = SYNTH_THREADS=$(FLOW_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(FLOW_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" gatesyn $(ROOT)/tools/synth.tcl $(1) $(2) $(3) $(4)

# LAYOUT
# $(call layout,script,log); the script reads FLOW_* from the environment
layout = laypnr -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# EQUIVALENCE
# the job template and its filler, which the equivalence stage's stamp follows
EQUIVALENCE_FILES := tools/eqcheck/job.yaml.in tools/eqcheck/setup.sh

# $(call equivalence_setup,job folder,top,file list,netlist,synthesis stages,clocks,constants,removed outputs)
equivalence_setup = SYNTH_LIBS="$(SYNTH_LIBS)" EQUIVALENCE_THREADS=$(FLOW_THREADS) \
	EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) $(ROOT)/tools/eqcheck/setup.sh \
	$(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)" "$(8)"

# $(call equivalence,job folder); only a proof passes (exit 0)
equivalence = (cd $$(realpath $(1)) && eqcheck --config job.yaml > check.log 2>&1)

# SIMULATION
# $(call simulate,file list,top); four-state, plusargs follow, exit 1 on an error or failed assertion
simulate = poppy sim -f $(1) --top $(2)

# $(call simulate_netlist,file list,top); a gate-level netlist with the kit's cell models, timing
# paths and checks off
simulate_netlist = poppy sim -nospecify -f $(1) --top $(2)
