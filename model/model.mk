MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT_S ?= 300
MODEL_RUN = tclsh model/run_model.tcl

# link message model
LINK = model/link_message.m
MODEL_RUNS += link_message
SOURCE_link_message = $(LINK)
EXPECT_link_message = pass

MODEL_RUNS += link_message_two_tags
SOURCE_link_message_two_tags = $(LINK)
EXPECT_link_message_two_tags = pass
SET_link_message_two_tags = TAGS=2 RESTARTS=0

MODEL_RUNS += link_message_window_3
SOURCE_link_message_window_3 = $(LINK)
EXPECT_link_message_window_3 = pass
SET_link_message_window_3 = WINDOW=3 ACK_MOD=6 SEQ_MOD=6 DEPTH=3 CREDIT_MOD=4 RESTARTS=0

MODEL_RUNS += link_message_both_ways
SOURCE_link_message_both_ways = $(LINK)
EXPECT_link_message_both_ways = pass
SET_link_message_both_ways = REQUESTS_FROM_B=true DEPTH=1 CREDIT_MOD=2 RESTARTS=0

MODEL_RUNS += link_short_quiesce
SOURCE_link_short_quiesce = $(LINK)
EXPECT_link_short_quiesce = frame of another link epoch delivered
SET_link_short_quiesce = BUG_SHORT_QUIESCE=true

MODEL_RUNS += link_up_only_on_init
SOURCE_link_up_only_on_init = $(LINK)
EXPECT_link_up_only_on_init = liveness property "link up and idle" violated
SET_link_up_only_on_init = BUG_INIT_UP_ONLY_ON_INIT=true

MODEL_RUNS += link_fields_while_not_up
SOURCE_link_fields_while_not_up = $(LINK)
EXPECT_link_fields_while_not_up = credit count exceeds the far request buffer
SET_link_fields_while_not_up = BUG_FIELDS_WHILE_NOT_UP=true

MODEL_RUNS += link_replay_old_fields
SOURCE_link_replay_old_fields = $(LINK)
EXPECT_link_replay_old_fields = credit count exceeds the far request buffer
SET_link_replay_old_fields = BUG_REPLAY_OLD_FIELDS=true

MODEL_RUNS += link_quiesce_skips_drain
SOURCE_link_quiesce_skips_drain = $(LINK)
EXPECT_link_quiesce_skips_drain = invariant "credit conservation" failed
SET_link_quiesce_skips_drain = BUG_QUIESCE_SKIPS_DRAIN=true

MODEL_RUNS += link_quiesce_skips_fabric
SOURCE_link_quiesce_skips_fabric = $(LINK)
EXPECT_link_quiesce_skips_fabric = response for a tag with no outstanding load
SET_link_quiesce_skips_fabric = BUG_QUIESCE_SKIPS_FABRIC=true

MODEL_RUNS += link_fabric_keeps_loads
SOURCE_link_fabric_keeps_loads = $(LINK)
EXPECT_link_fabric_keeps_loads = response for a tag with no outstanding load
SET_link_fabric_keeps_loads = BUG_FABRIC_KEEPS_LOADS_OVER_RESET=true

MODEL_RUNS += link_credit_on_delivery
SOURCE_link_credit_on_delivery = $(LINK)
EXPECT_link_credit_on_delivery = invariant "credit conservation" failed
SET_link_credit_on_delivery = BUG_CREDIT_ON_DELIVERY=true

MODEL_RUNS += link_control_only_on_change
SOURCE_link_control_only_on_change = $(LINK)
EXPECT_link_control_only_on_change = deadlock
SET_link_control_only_on_change = BUG_CONTROL_ONLY_ON_CHANGE=true

# ledger pipeline model
LEDGER = model/ledger_pipeline.m
MODEL_RUNS += ledger_pipeline
SOURCE_ledger_pipeline = $(LEDGER)
EXPECT_ledger_pipeline = pass

MODEL_RUNS += ledger_responses_6_apart
SOURCE_ledger_responses_6_apart = $(LEDGER)
EXPECT_ledger_responses_6_apart = pass
SET_ledger_responses_6_apart = LOOKUP_CYCLES=6

MODEL_RUNS += ledger_responses_5_apart
SOURCE_ledger_responses_5_apart = $(LEDGER)
EXPECT_ledger_responses_5_apart = a retire overtakes an earlier one
SET_ledger_responses_5_apart = LOOKUP_CYCLES=5

MODEL_RUNS += ledger_no_forward
SOURCE_ledger_no_forward = $(LEDGER)
EXPECT_ledger_no_forward = invariant "destination counts conserved at clean states" failed
SET_ledger_no_forward = BUG_NO_FORWARD=true

MODEL_RUNS += ledger_forward_waiting_only
SOURCE_ledger_forward_waiting_only = $(LEDGER)
EXPECT_ledger_forward_waiting_only = invariant "destination counts conserved at clean states" failed
SET_ledger_forward_waiting_only = BUG_FORWARD_WAITING_ONLY=true

MODEL_RUNS += ledger_6_apart_forward_written_only
SOURCE_ledger_6_apart_forward_written_only = $(LEDGER)
EXPECT_ledger_6_apart_forward_written_only = invariant "destination counts conserved at clean states" failed
SET_ledger_6_apart_forward_written_only = LOOKUP_CYCLES=6 BUG_FORWARD_WRITTEN_ONLY=true

MODEL_RUNS += ledger_lookup_run_only
SOURCE_ledger_lookup_run_only = $(LEDGER)
EXPECT_ledger_lookup_run_only = the response of an outstanding load misses its ledger entry
SET_ledger_lookup_run_only = BUG_LOOKUP_RUN_ONLY=true

# replay pipeline model
REPLAY = model/replay_pipeline.m
MODEL_RUNS += replay_pipeline
SOURCE_replay_pipeline = $(REPLAY)
EXPECT_replay_pipeline = pass

MODEL_RUNS += replay_sample_after_start
SOURCE_replay_sample_after_start = $(REPLAY)
EXPECT_replay_sample_after_start = a replay reads a word that was never written
SET_replay_sample_after_start = BUG_SAMPLE_AFTER_START=true

MODEL_RUNS += replay_read_one_cycle_early
SOURCE_replay_read_one_cycle_early = $(REPLAY)
EXPECT_replay_read_one_cycle_early = a replayed word differs from the word first sent under its number
SET_replay_read_one_cycle_early = BUG_READ_ONE_CYCLE_EARLY=true

MODEL_RUNS += replay_stop_read_early
SOURCE_replay_stop_read_early = $(REPLAY)
EXPECT_replay_stop_read_early = a replay reads a word that was never written
SET_replay_stop_read_early = BUG_STOP_READ_EARLY=true

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@cd $(MODEL_BUILD) && cat $(addsuffix .result,$(MODEL_RUNS))

$(addprefix model-,$(MODEL_RUNS)): model-%:
	$(MODEL_RUN) $* $(SOURCE_$*) $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_LIMIT_S) '$(EXPECT_$*)' $(SET_$*)
