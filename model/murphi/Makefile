# Protocol and pipeline model checks

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/murphi
CASES := $(ROOT)/tests/cases
PACKAGE := $(ROOT)/rtl/sf_pkg.sv

RUMUR ?= rumur
CC ?= cc
TCLSH ?= tclsh
THREADS ?= 2
LIMIT ?= 300

# Take the write queue depth from the package, so the model checks the RTL's figure
QUEUE_DEPTH := $(shell sed -n 's/.*localparam int WRITE_QUEUE_DEPTH = \([0-9]*\);.*/\1/p' $(PACKAGE))

# Each counterexample: name, model, expected failure, constant edits
PROTOCOL_CASES := victim_until_credit bi_after_response evict_legal line_on_one_port grant_by_presence
PIPELINE_CASES := history_window write_queue_two_entries write_due

victim_until_credit.model := sf_protocol
victim_until_credit.expect := invariant "single writer" failed
victim_until_credit.edit := -e 's/^  FIX_VICTIM_UNTIL_CREDIT : true;/  FIX_VICTIM_UNTIL_CREDIT : false;/'

bi_after_response.model := sf_protocol
bi_after_response.expect := invariant "inclusion" failed
bi_after_response.edit := -e 's/^  FIX_BI_AFTER_RESPONSE : true;/  FIX_BI_AFTER_RESPONSE : false;/'

evict_legal.model := sf_protocol
evict_legal.expect := invariant "inclusion" failed
evict_legal.edit := -e 's/^  FIX_EVICT_LEGAL : true;/  FIX_EVICT_LEGAL : false;/'

line_on_one_port.model := sf_protocol
line_on_one_port.expect := invariant "single writer" failed
line_on_one_port.edit := -e 's/^  FIX_LINE_ON_ONE_PORT : true;/  FIX_LINE_ON_ONE_PORT : false;/' -e 's/^  DEVICE : false;/  DEVICE : true;/'

grant_by_presence.model := sf_protocol
grant_by_presence.expect := invariant "single writer" failed
grant_by_presence.edit := -e 's/^  FIX_GRANT_BY_PRESENCE : true;/  FIX_GRANT_BY_PRESENCE : false;/'

history_window.model := sf_pipeline
history_window.expect := stale data at B4
history_window.edit := -e 's/^  HISTORY_CYCLES : 3;/  HISTORY_CYCLES : 2;/'

write_queue_two_entries.model := sf_pipeline
write_queue_two_entries.expect := write queue overflow
write_queue_two_entries.edit := -e 's/^  WRITE_QUEUE_DEPTH : 6;/  WRITE_QUEUE_DEPTH : 2;/'

write_due.model := sf_pipeline
write_due.expect := queued write starved
write_due.edit := -e 's/^  FIX_WRITE_DUE : true;/  FIX_WRITE_DUE : false;/'

.PHONY: all protocol pipeline counterexamples queue-depth clean

all: protocol pipeline

# Build a verifier: $(1) name, $(2) model, $(3) constant edits, $(4) rumur options
define verifier
	@mkdir -p $(BUILD)
	@echo "model: generating $(1) from $(2).m"
	@sed -e 's/^  WRITE_QUEUE_DEPTH : 6;/  WRITE_QUEUE_DEPTH : $(QUEUE_DEPTH);/' $(3) $(2).m > $(BUILD)/$(1).m
	@$(RUMUR) --quiet $(4) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# Run a model that must pass within the time limit
define must_pass
	$(call verifier,$(1),$(1),,--threads $(THREADS) --pack-state off)
	@echo "model: running $(1) (limit $(LIMIT) s)"
	@/usr/bin/time -f "model: $(1) took %e s" timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1).log; echo "model: $(1) FAILED (an error or the time limit)"; exit 1; }
	@grep -q "No error found" $(BUILD)/$(1).log || { echo "model: $(1) FAILED (no result line)"; exit 1; }
	@grep "states, .* rules fired" $(BUILD)/$(1).log | sed 's/^[[:space:]]*/model: $(1) /'
	@echo "model: $(1) PASSED"
endef

protocol:
	$(call must_pass,sf_protocol)

pipeline:
	@test -n "$(QUEUE_DEPTH)" || { echo "model: WRITE_QUEUE_DEPTH not found in $(PACKAGE)"; exit 1; }
	@echo "model: write queue depth $(QUEUE_DEPTH)"
	$(call must_pass,sf_pipeline)

# Each fix turned off must fail with its own property, and its trace must match the committed case
counterexamples: $(addprefix counterexample-,$(PROTOCOL_CASES) $(PIPELINE_CASES))

counterexample-%:
	$(call verifier,cx_$*,$($*.model),$($*.edit),--threads 1 --pack-state off --counterexample-trace full)
	@echo "model: running $($*.model) with $* removed"
	@timeout $(LIMIT) $(BUILD)/cx_$* > $(BUILD)/cx_$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "model: $* FAILED (no counterexample)"; exit 1; fi; \
	  if [ $$status -eq 124 ]; then echo "model: $* FAILED (time limit)"; exit 1; fi
	@grep -q '$($*.expect)' $(BUILD)/cx_$*.log || { grep -m1 -i "failed\|error" $(BUILD)/cx_$*.log; echo "model: $* FAILED (other failure than expected)"; exit 1; }
	@$(TCLSH) trace_summary.tcl $(BUILD)/cx_$*.log murphi_$* > $(BUILD)/murphi_$*.txt
	@diff -u $(CASES)/murphi_$*.txt $(BUILD)/murphi_$*.txt || { echo "model: $* FAILED (trace differs from tests/cases/murphi_$*.txt)"; exit 1; }
	@echo "model: $* gives its counterexample ($($*.expect))"

# Smallest write queue that the owed-slot contract needs
queue-depth:
	@for depth in 1 2 3 4 5 6; do \
	  $(MAKE) --no-print-directory QUEUE_DEPTH=$$depth verify-depth || exit 1; \
	  if grep -q "No error found" $(BUILD)/depth.log; then echo "model: smallest write queue depth $$depth"; exit 0; fi; \
	done; echo "model: no depth up to 6 passed"; exit 1

verify-depth:
	$(call verifier,depth,sf_pipeline,,--threads $(THREADS) --pack-state off)
	@timeout $(LIMIT) $(BUILD)/depth > $(BUILD)/depth.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: depth $(QUEUE_DEPTH) FAILED (time limit)"; exit 1; fi; \
	  grep -m1 "write queue overflow" $(BUILD)/depth.log | sed 's/^[[:space:]]*/model: depth $(QUEUE_DEPTH) /'; \
	  grep -q "No error found\|write queue overflow" $(BUILD)/depth.log || { echo "model: depth $(QUEUE_DEPTH) FAILED (other failure)"; exit 1; }

clean:
	rm -rf $(BUILD)
