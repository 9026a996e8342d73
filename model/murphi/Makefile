# ----------------------------------------------------------------------------
# Makefile  Model checks of the credit protocol and matcher
# ----------------------------------------------------------------------------

RUMUR   ?= rumur
CFLAGS  := -std=c11 -O2 -mcx16
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= $(abspath $(CURDIR)/../../build/model)

# ============================================================================
# Runs
# ============================================================================

# Each run names its model, the constants it changes and, for a run that must
# fail, a pattern of the verifier's error message.

link_window.model             := credit_link
link_window.set               :=
link_window.expect            :=

link_window_long.model        := credit_link
link_window_long.set          := WINDOW=4
link_window_long.expect       :=

link_full_rate.model          := credit_link
link_full_rate.set            := CIRCUIT_TRAFFIC=true QUEUE_CAP=8 BUFFER_SIZE=8
link_full_rate.expect         :=

link_since_report.model       := credit_link
link_since_report.set         := CIRCUIT_TRAFFIC=true QUEUE_CAP=8 BUFFER_SIZE=8 WINDOW_RULE=false
link_since_report.expect      := invariant "circuit traffic at full rate" failed

link_since_report_safe.model  := credit_link
link_since_report_safe.set    := WINDOW_RULE=false
link_since_report_safe.expect :=

link_cap_short.model          := credit_link
link_cap_short.set            := CIRCUIT_TRAFFIC=true QUEUE_CAP=7 BUFFER_SIZE=8
link_cap_short.expect         := invariant "circuit traffic at full rate" failed

link_window_short.model       := credit_link
link_window_short.set         := WINDOW=2 COUNT_CHECK=false
link_window_short.expect      := downstream (queue|buffer) overflow

link_report_raises.model      := credit_link
link_report_raises.set        := WINDOW=4 REPORT_LOWERS_ONLY=false
link_report_raises.expect     := invariant "outstanding within cap" failed

link_first_report.model       := credit_link
link_first_report.set         := RESET_QUIET=false COUNT_CHECK=false
link_first_report.expect      := downstream (queue|buffer) overflow

link_flag_when_disabled.model := credit_link
link_flag_when_disabled.set   := FLAG_ONLY_ENABLED=false
link_flag_when_disabled.expect:= invariant "disabled link never held" failed

match_plan.model              := match_pipeline
match_plan.set                :=
match_plan.expect             :=

match_request_first.model     := match_pipeline
match_request_first.set       := REQUEST_PHASE=0 READ_PHASE=9 UPDATE_PHASE=11 ENQUEUE_PHASE=12
match_request_first.expect    := slot granted twice

match_report_raises.model     := match_pipeline
match_report_raises.set       := REPORT_LOWERS_ONLY=false
match_report_raises.expect    := invariant "outstanding within cap" failed

match_enqueue_early.model     := match_pipeline
match_enqueue_early.set       := ENQUEUE_PHASE=2
match_enqueue_early.expect    := head taken from a stale descriptor read

match_send_lost.model         := match_pipeline
match_send_lost.set           := REPORT_KEEPS_SEND=false
match_send_lost.expect        := invariant "count covers cells sent" failed

RUNS := link_window link_window_long link_full_rate link_since_report \
        link_since_report_safe link_cap_short link_window_short link_report_raises link_first_report \
        link_flag_when_disabled match_plan match_request_first \
        match_report_raises match_enqueue_early match_send_lost

# ============================================================================
# Targets
# ============================================================================

.PHONY: all clean $(RUNS)

all: $(RUNS)
	@echo "all $(words $(RUNS)) model runs as expected"

$(BUILD):
	@mkdir -p $@

# A run passes when its verifier finds no error, or, for a run that must
# fail, when the verifier stops on the expected error. A time-out fails.
$(RUNS): | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$@: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@out=$(BUILD)/$@; \
	cp $($@.model).m $$out.m; \
	for setting in $($@.set); do \
	  key=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i -E "s/^(  $$key +: ).*;/\1$$value;/" $$out.m; \
	  grep -qE "^  $$key +: $$value;" $$out.m || { echo "$@: no constant $$key in $($@.model).m"; exit 1; }; \
	done; \
	$(RUMUR) --threads $(THREADS) --output $$out.c $$out.m > $$out.rumur.log 2>&1 || { cat $$out.rumur.log; exit 1; }; \
	$(CC) $(CFLAGS) -o $$out $$out.c -lpthread || exit 1; \
	timeout $(LIMIT) $$out > $$out.log 2>&1; status=$$?; \
	found=$$(grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $$out.log); \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, time-out after $(LIMIT) s"; exit 1; \
	elif [ -z '$($@.expect)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$out.log; then \
	    echo "$@: FAIL, see $$out.log"; grep -A2 'error trace for' $$out.log; exit 1; \
	  fi; \
	  echo "$@: pass, $$found"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qE '$($@.expect)' $$out.log; then \
	    echo "$@: FAIL, expected error not found, see $$out.log"; exit 1; \
	  fi; \
	  echo "$@: fails as expected ($$(grep -oE '$($@.expect)' $$out.log | head -1)), $$found"; \
	fi

clean:
	rm -rf $(BUILD)
