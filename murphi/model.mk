# model checking of the slot protocol and the slice pipeline

MODEL_DIR := build/model
MODEL_RUMUR := rumur --deadlock-detection off
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_TIMEOUT := 300
comma := ,

# $(1) run, $(2) model, $(3) constants turned false, $(4) constants turned true,
# $(5) message the run must report, empty for a run that must find no error; a run that
# must fail uses one thread, so that its trace is the shortest and the same every time
define model_run
$(MODEL_DIR)/$(1).ok: $(2) murphi/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e '' $(foreach c,$(3),-e 's/^  $(c): true;/  $(c): false;/') $(foreach c,$(4),-e 's/^  $(c): false;/  $(c): true;/') $(2) > $(MODEL_DIR)/$(1).m
	@if [ -n "$(3)$(4)" ] && cmp -s $(2) $(MODEL_DIR)/$(1).m; then echo "$(1): no constant changed"; exit 1; fi
	$(MODEL_RUMUR) --threads $(if $(5),1,4) --quiet --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c
	@status=0; \
	start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$$$?; \
	echo "$(1): $$$$(grep -E 'states, [0-9]+ rules fired' $(MODEL_DIR)/$(1).log | tr -s ' \t' ' '), $$$$(( $$$$(date +%s) - start )) s wall"; \
	if [ $$$$status -eq 124 ]; then echo "$(1): did not finish in $(MODEL_TIMEOUT) s"; exit 1; fi; \
$(if $(5),	if [ $$$$status -eq 0 ] || ! grep -q '$(5)' $(MODEL_DIR)/$(1).log; then echo "$(1): FAIL$(comma) expected failure not found"; exit 1; fi; echo "$(1): failed as expected",	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then echo "$(1): FAIL$(comma) see $(MODEL_DIR)/$(1).log"; exit 1; fi; echo "$(1): no error")
	@touch $$@
endef

MODEL_PROTOCOL := murphi/slot_protocol.m
MODEL_PIPELINE := murphi/pipeline.m

# message model
$(eval $(call model_run,slot_protocol,$(MODEL_PROTOCOL),,,))
$(eval $(call model_run,slot_protocol_collide,$(MODEL_PROTOCOL),,COLLIDE,))
$(eval $(call model_run,slot_protocol_no_flop_copy,$(MODEL_PROTOCOL),FLOP_COPY,,applied results stay covered by the mark))
$(eval $(call model_run,slot_protocol_commit_during_update,$(MODEL_PROTOCOL),COMMIT_WAITS,,mark moved backwards))
$(eval $(call model_run,slot_protocol_drop_without_release,$(MODEL_PROTOCOL),DROP_RELEASES,,liveness property "operations complete and slots drain" violated))
$(eval $(call model_run,slot_protocol_abort_without_grant,$(MODEL_PROTOCOL),ABORT_GRANT,,response fifo overflow))
$(eval $(call model_run,slot_protocol_epoch_reuses_sequences,$(MODEL_PROTOCOL),EPOCH_SKIP,,response taken for another operation))
$(eval $(call model_run,slot_protocol_no_scanner,$(MODEL_PROTOCOL),SCANNER,,liveness property "operations complete and slots drain" violated))

# pipeline model, one slot shared by both sequences, and one slot each
$(eval $(call model_run,pipeline,$(MODEL_PIPELINE),,,))
$(eval $(call model_run,pipeline_slots,$(MODEL_PIPELINE),COLLIDE,,))

# a queue of two fills, so that dispatch stalls and the shadow's room check is exercised
$(eval $(call model_run,pipeline_short_queue,$(MODEL_PIPELINE),,SHORT_QUEUE,))
$(eval $(call model_run,pipeline_slots_short_queue,$(MODEL_PIPELINE),COLLIDE,SHORT_QUEUE,))
$(eval $(call model_run,pipeline_no_interlock,$(MODEL_PIPELINE),INTERLOCK SHADOW_INTERLOCK,,accumulator does not hold every applied contribution once))
$(eval $(call model_run,pipeline_shadow_without_interlock,$(MODEL_PIPELINE),SHADOW_INTERLOCK,,invariant "shadow equals the queue" failed))

# the pop rule: the head entry alone, a shadow that predicts that while the slice passes, and a
# pop of the youngest entry of another slot
$(eval $(call model_run,pipeline_slots_head_pop,$(MODEL_PIPELINE),COLLIDE POP_PASSES SHADOW_POP_PASSES,,))
$(eval $(call model_run,pipeline_shadow_head_pop,$(MODEL_PIPELINE),COLLIDE SHADOW_POP_PASSES,,invariant "shadow equals the queue" failed))
$(eval $(call model_run,pipeline_pop_youngest,$(MODEL_PIPELINE),POP_OLDEST,,decisions on a slot out of acceptance order))
$(eval $(call model_run,pipeline_no_lane_bypass,$(MODEL_PIPELINE),BYPASS_LANE,,accumulator does not hold every applied contribution once))
$(eval $(call model_run,pipeline_no_write_bypass,$(MODEL_PIPELINE),BYPASS_WRITE,,accumulator does not hold every applied contribution once))
$(eval $(call model_run,pipeline_no_after_write_bypass,$(MODEL_PIPELINE),BYPASS_AFTER_WRITE,,accumulator does not hold every applied contribution once))
$(eval $(call model_run,pipeline_no_table_after_write_bypass,$(MODEL_PIPELINE),BYPASS_TABLE_AFTER,,contribution applied twice))
$(eval $(call model_run,pipeline_release_first,$(MODEL_PIPELINE),RELEASE_LAST,,phantom operation allocated))
$(eval $(call model_run,pipeline_release_before_write,$(MODEL_PIPELINE),RELEASE_AT_WRITE,,phantom operation allocated))

# a gap that the shadow leaves out lets it pop an entry that the queue keeps
$(eval $(call model_run,pipeline_shadow_without_gap,$(MODEL_PIPELINE),SHADOW_GAP,,invariant "shadow equals the queue" failed))

# a third operation in a slot of its own: with a fifo of one, two results are held at once,
# and with the slice's fifo of two, a result is held behind two. The held runs leave out gaps
# and the release's yield, with which the first of them passed five minutes at 1.6 million
# states.
$(eval $(call model_run,pipeline_held,$(MODEL_PIPELINE),COLLIDE GAPS RELEASE_YIELDS,THIRD,))
$(eval $(call model_run,pipeline_held_deep,$(MODEL_PIPELINE),COLLIDE GAPS RELEASE_YIELDS,THIRD DEEP_RESULT,))
$(eval $(call model_run,pipeline_held_clear_at_return,$(MODEL_PIPELINE),COLLIDE HELD_CLEAR_AT_ISSUE GAPS RELEASE_YIELDS,THIRD DEEP_RESULT,result sent twice))
$(eval $(call model_run,pipeline_reread_ignores_write,$(MODEL_PIPELINE),COLLIDE REREAD_ROOM_AT_WRITE GAPS RELEASE_YIELDS,THIRD,result fifo overflow))

# a fourth operation, so that a second completion meets the limit on passing a held result
$(eval $(call model_run,pipeline_held_four,$(MODEL_PIPELINE),COLLIDE GAPS RELEASE_YIELDS,THIRD FOURTH,))
$(eval $(call model_run,pipeline_held_four_unlimited,$(MODEL_PIPELINE),COLLIDE HELD_LIMIT GAPS RELEASE_YIELDS,THIRD FOURTH,more completions pass held results than the limit))

# the earlier rule, in which every completion waits behind a held result
$(eval $(call model_run,pipeline_held_behind,$(MODEL_PIPELINE),COLLIDE HELD_PASSES GAPS RELEASE_YIELDS,THIRD,))
$(eval $(call model_run,pipeline_completion_passes_held,$(MODEL_PIPELINE),COLLIDE HELD_PASSES HOLD_BEHIND_HELD GAPS RELEASE_YIELDS,THIRD,result fifo overflow))
$(eval $(call model_run,pipeline_held_without_recent,$(MODEL_PIPELINE),COLLIDE HELD_PASSES HELD_RECENT GAPS RELEASE_YIELDS,THIRD,completion passes a held result))

# the table's write-stage bypass only serves back-to-back reads of one slot, which the
# interlock never lets through, so removing it must not change the result
$(eval $(call model_run,pipeline_no_table_write_bypass,$(MODEL_PIPELINE),BYPASS_TABLE,,))

MODEL_RUNS := slot_protocol slot_protocol_collide slot_protocol_no_flop_copy \
  slot_protocol_commit_during_update slot_protocol_drop_without_release \
  slot_protocol_abort_without_grant slot_protocol_epoch_reuses_sequences slot_protocol_no_scanner \
  pipeline pipeline_slots pipeline_short_queue pipeline_slots_short_queue pipeline_no_interlock pipeline_shadow_without_interlock \
  pipeline_no_lane_bypass pipeline_no_write_bypass pipeline_no_after_write_bypass \
  pipeline_no_table_after_write_bypass pipeline_release_first pipeline_release_before_write \
  pipeline_shadow_without_gap \
  pipeline_slots_head_pop pipeline_shadow_head_pop pipeline_pop_youngest \
  pipeline_no_table_write_bypass pipeline_held pipeline_held_deep \
  pipeline_held_clear_at_return pipeline_reread_ignores_write \
  pipeline_held_four pipeline_held_four_unlimited \
  pipeline_held_behind pipeline_completion_passes_held pipeline_held_without_recent

.PHONY: model
model: $(foreach r,$(MODEL_RUNS),$(MODEL_DIR)/$(r).ok)
