# Protocol models, run outside CI. Needs the model checker from Debian package rumur and gcc.
MODEL_DIR := $(BUILD)/model
MODEL_SECONDS := 300

# $(call model_run,NAME,MODEL,CONSTANT=VALUE ...,EXPECTED)
# EXPECTED is pass, or a pattern of the failure that the run must report (dots stand for spaces).
# Counterexample runs use one thread, so that the search order and the trace are the same every time.
define model_run
	@mkdir -p $(MODEL_DIR)
	@cp $(ROOT)/model/$(2).m $(MODEL_DIR)/$(1).m
	@for setting in $(3); do \
	  sed -i "s/^\(  $${setting%=*}: \)[a-z0-9]*;/\1$${setting#*=};/" $(MODEL_DIR)/$(1).m; \
	  grep -q "^  $${setting%=*}: $${setting#*=};" $(MODEL_DIR)/$(1).m || { echo "$(1): no constant $${setting%=*}"; exit 1; }; \
	done
	@rumur --quiet --threads $(if $(filter pass,$(4)),$(THREADS),1) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@gcc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o "[0-9]* states, [0-9]* rules fired" $(MODEL_DIR)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status -ne 0 ]; then echo "$(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	  echo "$(1): pass, $$states, $$seconds s"; \
	else \
	  if ! grep -q "$(4)" $(MODEL_DIR)/$(1).log; then echo "$(1): FAIL, expected counterexample not found"; exit 1; fi; \
	  echo "$(1): counterexample as expected ($(4)), $$states, $$seconds s"; \
	fi
endef

.PHONY: model
model:
	$(call model_run,messages_a0,ha_messages,,pass)
	$(call model_run,messages_b0,ha_messages,CANCEL=true,pass)
	$(call model_run,pipeline,ha_pipeline,,pass)
	$(call model_run,messages_no_stale,ha_messages,STALE_FIX=false CORE_RESET=false MC_RESET=false,read.returned.an.old.value)
	$(call model_run,messages_no_comp_ack,ha_messages,COMP_ACK_FIX=false CORE_RESET=false MC_RESET=false,one.writable.copy)
	$(call model_run,messages_no_mc_order,ha_messages,MC_ORDER_FIX=false CORE_RESET=false MC_RESET=false,read.returned.an.old.value)
	$(call model_run,messages_write_before_line,ha_messages,WRITE_LINE_FIX=false MC_RESET=false,deadlock)
	$(call model_run,messages_dirty_read_leaves_early,ha_messages,DIRTY_WRITE_FIX=false CORE_RESET=false MC_RESET=false,read.returned.an.old.value)
	$(call model_run,messages_b0_reset_keeps_cancel,ha_messages,CANCEL=true CANCEL_RESET_FIX=false CORE_RESET=false,read.answered.ERROR.without.a.memory-controller.reset)
	$(call model_run,messages_b0_cancel_after_answer,ha_messages,CANCEL=true CANCEL_DROP_FIX=false CORE_RESET=false MC_RESET=false,CANCEL.sent.after.its.answer.was.taken)
	$(call model_run,pipeline_no_bypass,ha_pipeline,BYPASS=false,overtook.an.older.one)
	$(call model_run,pipeline_bucket_compare,ha_pipeline,WORD_COMPARE=false,chains.match.the.live.entries)
