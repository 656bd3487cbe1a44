BUILD ?= $(CURDIR)/build
MODEL_SOURCE := $(CURDIR)/model
MODEL_SCRATCH := $(BUILD)/model
MODEL_RUN := RUMUR_THREADS=4 MODEL_SECONDS=600 $(MODEL_SOURCE)/run.sh
MESSAGES := $(MODEL_SOURCE)/messages.m
PIPELINE := $(MODEL_SOURCE)/bank_pipeline.m
CHAIN := ENTRIES=3 BEATS=1 UPGRADES=false
CLAIMS := $(MODEL_SOURCE)/claims.m
CLAIMS_RUN := RUMUR_THREADS=2 MODEL_SECONDS=300 $(MODEL_SOURCE)/run.sh
CLAIMS_TRACE := RUMUR_THREADS=1 MODEL_SECONDS=300 $(MODEL_SOURCE)/run.sh
FULL_RING := RESETS=0 ANY_START_CLAIMS=false REQUESTS=2

.PHONY: model model-claims

model: model-claims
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

model-claims:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@mkdir -p $(MODEL_SCRATCH)

	@# response-slot claims of two homes, with the specified rules
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims pass
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_r3 pass R_0=3 R_1=3
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_r4 pass R_0=4 R_1=4
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_r3_r4 pass R_0=3 R_1=4
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_limit_write pass RESETS=0 ANY_START_CLAIMS=false LIMIT_WRITES=true
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_wait pass RESETS=0 ANY_START_CLAIMS=false REQUESTS=0 WAIT_CHECK=true WAIT_BOUND=8
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_wait_r3 pass RESETS=0 ANY_START_CLAIMS=false REQUESTS=0 R_0=3 R_1=3 WAIT_CHECK=true WAIT_BOUND=17
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_wait_r4 pass RESETS=0 ANY_START_CLAIMS=false REQUESTS=0 R_0=4 R_1=4 WAIT_CHECK=true WAIT_BOUND=22
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_wait_queue4 pass RESETS=0 ANY_START_CLAIMS=false REQUESTS=0 QUEUE=4 WAIT_CHECK=true WAIT_BOUND=25
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_full_ring_progress pass $(FULL_RING) PROGRESS_BOUND=51

	@# the claim rules as written, which the model rejects on a ring full of requests
	@# one thread, so that the trace is the one kept in tests/cases/claims_counterexample_1.txt
	@cd $(MODEL_SCRATCH) && $(CLAIMS_TRACE) $(CLAIMS) claims_full_ring fail $(FULL_RING) WAIT_CHECK=true WAIT_BOUND=48

	@# each claim rule taken out must be found
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_send_unheld fail SEND_NEEDS_CLAIM=false
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_release_due fail R_0=3 R_1=4 KEEP_WHILE_DUE=false
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_stuck_keeps fail $(FULL_RING) PROGRESS_BOUND=51 RELEASE_WHEN_STUCK=false
	@cd $(MODEL_SCRATCH) && $(CLAIMS_RUN) $(CLAIMS) claims_own_claim_kept fail OWN_CLAIM_FREE=false
