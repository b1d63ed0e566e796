# Protocol models

MODEL_DIR     := $(BUILD)/model
MODEL_SOURCE  := model/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# name, source, deadlock detection, sed script, expected result ("pass" or the failing check)
MODEL_RUNS := \
  protocol|tme_protocol|stuck||pass \
  sweep|tme_sweep|off||pass \
  sweep_rows|tme_sweep|off|s/^~~BANKS:~2;/~~BANKS:~1;/;s/^~~ROWS:~2;/~~ROWS:~3;/;s/^~~SLOTS:~1;/~~SLOTS:~2;/|pass

MODEL_FAULTS := \
  protocol_no_retire_wait|tme_protocol|stuck|s/^~~INVALIDATE_WAITS_FOR_RETIRE:~true;/~~INVALIDATE_WAITS_FOR_RETIRE:~false;/|invariant~"data"~failed \
  protocol_no_context_hold|tme_protocol|stuck|s/^~~HOLD_CONTEXT_DURING_UPDATE:~true;/~~HOLD_CONTEXT_DURING_UPDATE:~false;/|invariant~"data"~failed \
  protocol_rst_clears_retire|tme_protocol|stuck|s/^~~RETIRE_COUNT_KEPT_BY_RST:~true;/~~RETIRE_COUNT_KEPT_BY_RST:~false;/|deadlock \
  sweep_no_entry_compare|tme_sweep|off|s/^~~COMPARE_AT_ENTRY:~true;/~~COMPARE_AT_ENTRY:~false;/|still~holding~an~in-range~tag \
  sweep_rows_no_read_after_slot|tme_sweep|off|s/^~~BANKS:~2;/~~BANKS:~1;/;s/^~~ROWS:~2;/~~ROWS:~3;/;s/^~~SLOTS:~1;/~~SLOTS:~2;/;s/^~~SWEEP_READ_AFTER_SLOT:~true;/~~SWEEP_READ_AFTER_SLOT:~false;/|invariant~"progress"~failed \
  sweep_rows_write_one_slot|tme_sweep|off|s/^~~BANKS:~2;/~~BANKS:~1;/;s/^~~ROWS:~2;/~~ROWS:~3;/;s/^~~SLOTS:~1;/~~SLOTS:~2;/;s/^~~KEEP_ROW_ON_WRITE:~true;/~~KEEP_ROW_ON_WRITE:~false;/|invariant~"ownership"~failed

# In the lists above "~" stands for a space, because make splits words on spaces.
model_check = \
name=$$(echo "$$run" | cut -d'|' -f1); \
source=$$(echo "$$run" | cut -d'|' -f2); \
deadlock=$$(echo "$$run" | cut -d'|' -f3); \
edit=$$(echo "$$run" | cut -d'|' -f4 | tr '~' ' '); \
expect=$$(echo "$$run" | cut -d'|' -f5 | tr '~' ' '); \
echo "model $$name: generating from $(MODEL_SOURCE)/$$source.m"; \
if [ -n "$$edit" ]; then \
  sed -e "$$edit" $(MODEL_SOURCE)/$$source.m > $(MODEL_DIR)/$$name.m; \
  if cmp -s $(MODEL_SOURCE)/$$source.m $(MODEL_DIR)/$$name.m; then \
    echo "model $$name: FAIL, the edit changed nothing"; exit 1; \
  fi; \
else \
  cp $(MODEL_SOURCE)/$$source.m $(MODEL_DIR)/$$name.m; \
fi; \
rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
  --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
echo "model $$name: checking, log in $(MODEL_DIR)/$$name.log"; \
status=0; \
timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
explored=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_DIR)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
if [ $$status -eq 124 ]; then \
  echo "model $$name: FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; \
fi; \
if [ "$$expect" = "pass" ]; then \
  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
    echo "model $$name: pass ($$explored)"; \
  else \
    echo "model $$name: FAIL (exit $$status)"; grep -E 'failed|error|deadlock' $(MODEL_DIR)/$$name.log | head -n 5; exit 1; \
  fi; \
else \
  if [ $$status -ne 0 ] && grep -q -- "$$expect" $(MODEL_DIR)/$$name.log; then \
    echo "model $$name: fails as expected ($$expect; $$explored)"; \
  else \
    echo "model $$name: FAIL, expected \"$$expect\" (exit $$status)"; exit 1; \
  fi; \
fi

.PHONY: model model-faults model-tool

model-tool:
	@if ! command -v rumur > /dev/null; then \
	  echo "model: installing rumur"; \
	  apt-get update && apt-get install -y rumur; \
	fi
	@rumur --version
	@mkdir -p $(MODEL_DIR)

model: model-tool
	@for run in $(foreach run,$(MODEL_RUNS),'$(run)'); do $(model_check) || exit 1; done
	@echo "model: every check passed"

model-faults: model-tool
	@for run in $(foreach run,$(MODEL_FAULTS),'$(run)'); do $(model_check) || exit 1; done
	@echo "model-faults: every broken setting gave a counterexample"
