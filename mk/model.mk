# MURPHI MODELS OF THE ORDERING PROTOCOL

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_RUMUR := TMPDIR=/tmp rumur --threads 2 --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_TIMEOUT := 300

.PHONY: model model-pass model-fail

model: model-pass model-fail

# Each checker must end with no error and inside the time limit.
model-pass: $(MODEL_BUILD)/ordering $(MODEL_BUILD)/ordering_count_limit $(MODEL_BUILD)/wakeup
	@for checker in $^; do \
	  echo "model: $$checker"; \
	  timeout $(MODEL_TIMEOUT) ./$$checker > $$checker.log 2>&1; \
	  status=$$?; \
	  grep -A 2 "State Space Explored" $$checker.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$checker.log; then \
	    echo "model: $$checker FAILED (exit $$status), see $$checker.log"; exit 1; \
	  fi; \
	done

# Without the ticket's credit bit the credit count must break.
model-fail: $(MODEL_BUILD)/ordering_no_credit_bit
	@echo "model: $< (failure expected)"
	@timeout $(MODEL_TIMEOUT) ./$< > $<.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'invariant "every taken credit is held by exactly one quad in flight" failed' $<.log; then \
	  echo "model: $< did not show the credit counterexample (exit $$status), see $<.log"; exit 1; \
	fi
	@echo "model: counterexample found as expected"

# VARIANTS

$(MODEL_BUILD)/ordering.m: $(MODEL_SOURCE)/ordering.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/wakeup.m: $(MODEL_SOURCE)/wakeup.m
	@mkdir -p $(@D)
	cp $< $@

# A deeper park gives three credits, so a notice can meet the three-quad limit.
$(MODEL_BUILD)/ordering_count_limit.m: $(MODEL_SOURCE)/ordering.m
	@mkdir -p $(@D)
	sed -e 's/^  PARK_DEPTH: 4;/  PARK_DEPTH: 5;/' -e 's/^  QUADS: 5; /  QUADS: 4; /' $< > $@
	grep -q '^  PARK_DEPTH: 5;' $@
	grep -q '^  QUADS: 4; ' $@

$(MODEL_BUILD)/ordering_no_credit_bit.m: $(MODEL_SOURCE)/ordering.m
	@mkdir -p $(@D)
	sed -e 's/^  CREDIT_BIT: true;/  CREDIT_BIT: false;/' $< > $@
	grep -q '^  CREDIT_BIT: false;' $@

# CHECKERS

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<
