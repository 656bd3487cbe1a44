BUILD ?= $(CURDIR)/build
MODEL_SOURCE := $(CURDIR)/model
MODEL_SCRATCH := $(BUILD)/model
MODEL_RUN := RUMUR_THREADS=4 MODEL_SECONDS=600 $(MODEL_SOURCE)/run.sh
MESSAGES := $(MODEL_SOURCE)/messages.m
PIPELINE := $(MODEL_SOURCE)/bank_pipeline.m
CHAIN := ENTRIES=3 BEATS=1 UPGRADES=false

.PHONY: model

model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@mkdir -p $(MODEL_SCRATCH)

	@# both models, with the proposed rules
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) messages pass
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) messages_three_stops pass CACHES=3 ENTRIES=2
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_pipeline pass
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_two_lines pass LINES=2 BEATS=1
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_chain pass $(CHAIN)

	@# the interface as written, which the message model rejects
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) as_written_stale_upgrade fail STALE_UPGRADE_RETRIES=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) as_written_stale_upgrade_owner fail STALE_UPGRADE_RETRIES=false UNSURE_ANSWERS_OWNER=true
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) as_written_buffered_own fail BUFFERED_OWN_WAITS_TRAINS=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) as_written_open_search fail RETIRE_WAITS_OPEN_SEARCH=false

	@# review cases: each fix taken out must be found
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) messages_dr1 fail RETIRE_WAITS_MEMORY=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) messages_dr2 fail WRITE_BACK_HOLD=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) messages_dr3 fail UPGRADE_OWNER_DATA=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) messages_dr6 fail SEARCH_WHOLE_CHAIN=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) messages_new_owner fail SEARCH_ENDS_AT_NEW_OWNER=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) messages_cancelled fail SEARCH_PASSES_CANCELLED=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(MESSAGES) messages_beat_kind fail OWNER_BEATS_KEPT=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_dr1 fail RETIRE_WAITS_MEMORY=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_dr2 fail HOLD=2
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_beat_kind fail OWNER_BEATS_KEPT=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_retiring_match fail COMPARE_SKIPS_RETIRING=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_drain_bound fail DRAIN=10
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_dr6 fail $(CHAIN) SEARCH_WHOLE_CHAIN=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_new_owner fail $(CHAIN) SEARCH_ENDS_AT_NEW_OWNER=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_cancelled fail $(CHAIN) SEARCH_PASSES_CANCELLED=false
	@cd $(MODEL_SCRATCH) && $(MODEL_RUN) $(PIPELINE) bank_open_search fail $(CHAIN) PENDING_BLOCKS_RETIRE=false
