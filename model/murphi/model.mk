# Scheduler protocol models

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --deadlock-detection stuck --threads 4 --colour off

# name, model, queue depth, stepping and the change that sizes the run
# A run leaves out the cover properties that its queue size cannot reach.
MODEL_RUNS := \
  "messages_a|scheduler_messages|2|0|/^ *cover .*waiting/d" \
  "messages_b|scheduler_messages|3|1|/^ *cover .*waiting/d" \
  "messages_hold|scheduler_messages|3|0|/^ *cover .*forced/d" \
  "pipeline_a|scheduler_pipeline|2|0|/^ *cover .*waiting/d" \
  "pipeline_b|scheduler_pipeline|3|1|/^ *cover .*waiting/d" \
  "pipeline_hold|scheduler_pipeline|3|0|/^ *cover .*forced/d;s/^  VALUES : .*;/  VALUES : 2;/"

# name, model, depth, stepping, seeded change and the error it must raise
MODEL_MUTANTS := \
  "merged_entry_written|scheduler_pipeline|2|0|s/ \& s != merge_slot\[b\]//|no write lost" \
  "no_join|scheduler_pipeline|2|0|s/elsif in_merge_stage(head.word) then/elsif false then/|one copy of a word" \
  "merge_reads_bank|scheduler_pipeline|2|0|s/head.old := queue\[bank\].entry\[slot\].data/head.old := memory[head.word]/|wrong old label" \
  "ready_at_zero|scheduler_pipeline|2|1||no progress" \
  "hold_to_forced|scheduler_pipeline|2|0|s/hold_writes := hold \& !any_ready;/hold_writes := hold;/|no progress" \
  "messages_hold_to_forced|scheduler_messages|2|0|s/any_queue_at(READY_AT))$$/queue[b].count >= FORCE_AT)/|deadlock" \
  "no_read_spacing|scheduler_messages|2|0|s/ \& old_reads_returned()//|read is in flight"

.PHONY: model model-mutants

model:
	@command -v rumur >/dev/null || apt-get install -y rumur
	@mkdir -p $(MODEL_OUT)
	@set -e; for run in $(MODEL_RUNS); do \
	  set -f; IFS='|'; set -- $$run; unset IFS; set +f; \
	  name=$$1; source=$$2; depth=$$3; stepping=$$4; change=$$5; \
	  echo "model: $$name ($$source, WQ_DEPTH $$depth, stepping $$stepping)"; \
	  sed -e "s/^  WQ_DEPTH : .*;/  WQ_DEPTH : $$depth;/" \
	      -e "s/^  STEPPING : .*;/  STEPPING : $$stepping;/" \
	      -e "$${change:-p;d}" \
	      $(MODEL_SRC)/$$source.m > $(MODEL_OUT)/$$name.m; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/$$name.c $(MODEL_OUT)/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; then \
	    tail -40 $(MODEL_OUT)/$$name.log; \
	    echo "model: $$name FAILED (see $(MODEL_OUT)/$$name.log)"; exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_OUT)/$$name.log || { echo "model: $$name gave no verdict"; exit 1; }; \
	  echo "model: $$name passed, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$$name.log), $$(( $$(date +%s) - start )) s"; \
	done

model-mutants:
	@command -v rumur >/dev/null || apt-get install -y rumur
	@mkdir -p $(MODEL_OUT)
	@set -e; for mutant in $(MODEL_MUTANTS); do \
	  set -f; IFS='|'; set -- $$mutant; unset IFS; set +f; \
	  name=$$1; source=$$2; depth=$$3; stepping=$$4; change=$$5; expect=$$6; \
	  echo "mutant: $$name ($$source, WQ_DEPTH $$depth, stepping $$stepping)"; \
	  sed -e "s/^  WQ_DEPTH : .*;/  WQ_DEPTH : $$depth;/" \
	      -e "s/^  STEPPING : .*;/  STEPPING : $$stepping;/" \
	      -e "$${change:-p;d}" \
	      $(MODEL_SRC)/$$source.m > $(MODEL_OUT)/mutant_$$name.m; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/mutant_$$name.c $(MODEL_OUT)/mutant_$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_OUT)/mutant_$$name $(MODEL_OUT)/mutant_$$name.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/mutant_$$name > $(MODEL_OUT)/mutant_$$name.log 2>&1; then \
	    echo "mutant: $$name SURVIVED"; exit 1; \
	  fi; \
	  grep -q "$$expect" $(MODEL_OUT)/mutant_$$name.log || { echo "mutant: $$name failed for another reason"; exit 1; }; \
	  echo "mutant: $$name caught ($$expect)"; \
	done
