# MODEL CHECKING

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# configuration: model file, then constant settings
model_context := xgem_context
model_pipe_ports := reasm_pipe PORTS=2 CONTEXTS=2 HEADS=1 SKID_DEPTH=1 COUNTS=2 OTHER_LF=false DROPS=2 HOLDS=false RING=false RESETS=false
model_pipe_frames := reasm_pipe PORTS=1 CONTEXTS=3 HEADS=2 SKID_DEPTH=1 COUNTS=4 OTHER_LF=false DROPS=0 HOLDS=false RING=false RESETS=false
model_pipe_holds := reasm_pipe PORTS=1 CONTEXTS=2 HEADS=1 SKID_DEPTH=1 COUNTS=2 DROPS=2 HOLDS=true RING=false RESETS=false
model_pipe_ring := reasm_pipe PORTS=1 CONTEXTS=2 HEADS=1 SKID_DEPTH=1 COUNTS=2 DROPS=1 HOLDS=false RING=true RESETS=true
model_pipe_skid := reasm_pipe PORTS=1 CONTEXTS=2 HEADS=1 SKID_DEPTH=4 COUNTS=2 DROPS=1 HOLDS=false RING=false RESETS=false

MODEL_CONFIGS := context pipe_ports pipe_frames pipe_holds pipe_ring pipe_skid

# covers that a configuration cannot reach; every other cover must be hit
unreached_pipe_ports := reopened_in_word split_fetch ring_hit ring_fetch ring_write_reset
unreached_pipe_frames := observed_dropped summaries_merged close_eop error_marked ring_hit ring_fetch ring_write_reset
unreached_pipe_holds := reopened_in_word split_fetch ring_hit ring_fetch ring_write_reset
unreached_pipe_ring := reopened_in_word split_fetch summaries_merged
unreached_pipe_skid := reopened_in_word split_fetch summaries_merged ring_hit ring_fetch ring_write_reset

# broken variant: configuration, BROKEN value, expected message
broken_context_1 := context 1 SDU delivered without pb_err
broken_context_2 := context 2 SDU delivered without pb_err
broken_context_3 := context 3 handle changed inside an SDU
broken_context_4 := context 4 SDU delivered without pb_err
broken_pipe_1 := pipe_frames 1 residue needed at S6
broken_pipe_2 := pipe_holds 2 residue needed at S6
broken_pipe_3 := pipe_holds 3 zero-byte pb_err EOP for an SDU that ended
broken_pipe_4 := pipe_ring 4 one copy of the context holds the reference

MODEL_BROKEN := context_1 context_2 context_3 context_4 pipe_1 pipe_2 pipe_3 pipe_4

.PHONY: model model-broken model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

# Writes the model with its constants set and builds its verifier; an
# unknown constant is an error. $(1) name, $(2) model file and settings,
# $(3) threads if not the default.
define model_build
	@mkdir -p $(MODEL_BUILD)
	@set -e; set -- $(2); source=$$1; shift; \
	cp $(MODEL_DIR)/$$source.m $(MODEL_BUILD)/$(1).m; \
	for setting in "$$@"; do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q -E "^  $$name: " $(MODEL_BUILD)/$(1).m || { echo "model: no constant $$name in $$source"; exit 1; }; \
	  sed -i -E "s/^  $$name: [^;]*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --deadlock-detection stuck --pack-state off --threads $(or $(3),$(MODEL_THREADS)) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

model: model-tools
	@set -e; for config in $(MODEL_CONFIGS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-run-$$config; \
	done

# The verifier counts a cover that is never hit as an error, so a run passes
# when its only errors are exactly the covers listed as unreached.
model-run-%:
	$(call model_build,$*,$(model_$*))
	@status=0; start=$$(date +%s); log=$(MODEL_BUILD)/$*.log; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E "states, .* rules fired" $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	unhit=$$(grep -oE 'cover "[a-z0-9_]+" not hit' $$log | cut -d'"' -f2 | sort | xargs); \
	expected=$$(echo $(unreached_$*) | tr ' ' '\n' | sort | xargs); \
	errors=$$(grep -oE '[0-9]+ error\(s\) found' $$log | cut -d' ' -f1); \
	if grep -q "No error found" $$log; then errors=0; fi; \
	if [ $$status -ne 124 ] && [ -n "$$summary" ] && [ -n "$$errors" ] \
	   && ! grep -qE "error trace|Assertion failed|failed:|violated|deadlock" $$log \
	   && [ "$$unhit" = "$$expected" ] && [ $$errors -eq $$(echo $$unhit | wc -w) ]; then \
	  echo "model $*: pass, $$summary ($$seconds s wall)"; \
	else \
	  echo "model $*: FAIL (exit $$status after $$seconds s, unhit covers: $$unhit), see $$log"; exit 1; \
	fi

# Each broken variant must fail, and with its own message. One thread gives
# the shortest counterexample.
model-broken: model-tools
	@set -e; for variant in $(MODEL_BROKEN); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-broken-run-$$variant; \
	done

model-broken-run-%:
	$(call model_build,broken_$*,$(model_$(word 1,$(broken_$*))) BROKEN=$(word 2,$(broken_$*)),1)
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/broken_$* > $(MODEL_BUILD)/broken_$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "$(wordlist 3,99,$(broken_$*))" $(MODEL_BUILD)/broken_$*.log; then \
	  echo "model broken $*: fails as expected ($(wordlist 3,99,$(broken_$*)))"; \
	else \
	  echo "model broken $*: NOT caught (exit $$status), see $(MODEL_BUILD)/broken_$*.log"; exit 1; \
	fi

# BANK ATTEMPTS
# make model-bank runs the three attempts at the bank rule (about 15
# minutes); BANK_ARGS passes options, such as --only depth or --cycles 20000.
BANK_ARGS ?=

# bad inputs and the message each must give
bank_bad_args_1 := --function 00000,0001
bank_bad_message_1 := row would need a table
bank_bad_args_2 := --write-delay 1
bank_bad_message_2 := slots held: 5 here, 6 by slots_held

.PHONY: model-bank model-bank-bad

model-bank:
	@mkdir -p $(MODEL_BUILD)
	@set -o pipefail; cd $(MODEL_DIR) && python3 bank_attempts.py $(BANK_ARGS) | tee $(abspath $(MODEL_BUILD))/bank_attempts.log

# Each bad input must stop the script with its own message.
model-bank-bad:
	@set -e; for bad in 1 2; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-bank-bad-run-$$bad; \
	done

model-bank-bad-run-%:
	@mkdir -p $(MODEL_BUILD)
	@status=0; log=$(abspath $(MODEL_BUILD))/bank_bad_$*.log; \
	(cd $(MODEL_DIR) && python3 bank_attempts.py $(bank_bad_args_$*) --only depth --cycles 1000) > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$(bank_bad_message_$*)" $$log; then \
	  echo "model bank bad $*: fails as expected ($(bank_bad_message_$*))"; \
	else \
	  echo "model bank bad $*: NOT caught (exit $$status), see $$log"; exit 1; \
	fi
