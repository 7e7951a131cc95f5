THIS := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT := $(abspath $(dir $(THIS))..)
BUILD := $(ROOT)/build/model
ORDER := $(ROOT)/model/memctl_order.m
SCHED := $(ROOT)/model/memctl_sched.m

RUMUR_FLAGS := --threads 2 --colour off
CFLAGS := -O2 -mcx16
LIMIT := 300

CHECKS := banks rows in_order sched
PLANTED := read_passes_write unaged_match id_order double_response reorder_reuse entry_kept \
           insert_during_grant retire_while_pending

.PHONY: model check planted clean
.NOTPARALLEL:
.SECONDARY:
.DELETE_ON_ERROR:

model: check planted

check: $(CHECKS:%=$(BUILD)/%.pass)

planted: $(PLANTED:%=$(BUILD)/%.caught)

# model settings
source_banks := $(ORDER)

source_rows := $(ORDER)
edit_rows := s/^  ROWS_SHARE_BANK : 0;/  ROWS_SHARE_BANK : 1;/

source_in_order := $(ORDER)
edit_in_order := s/^  RETIRE_IN_ORDER : 0;/  RETIRE_IN_ORDER : 1;/

source_sched := $(SCHED)

# planted faults, each with the message that must report it
source_read_passes_write := $(ORDER)
edit_read_passes_write := s/ & !blocked(b, e)$$//
expect_read_passes_write := read returns data other than the latest accepted write

source_unaged_match := $(ORDER)
edit_unaged_match := s/if i < e & queue/if i != e \& i < queue[b].count \& queue/
expect_unaged_match := liveness property "accepted requests complete" violated

source_id_order := $(ORDER)
edit_id_order := s/ & !waits_on_older(r)$$//
expect_id_order := response passes an older request with the same id

source_double_response := $(ORDER)
edit_double_response := /^    free_reorder_slot(r);$$/d
expect_double_response := invariant "one response each" failed

source_reorder_reuse := $(ORDER)
edit_reorder_reuse := s/^    if isundefined(reorder\[s\].progress) then$$/    if true then/
expect_reorder_reuse := invariant "one response each" failed

source_entry_kept := $(ORDER)
edit_entry_kept := /^    pop(b, e);$$/d
expect_entry_kept := invariant "reorder slot owned once" failed

source_insert_during_grant := $(SCHED)
edit_insert_during_grant := s/^              & !grant & !(request.write/              \& !(request.write/
expect_insert_during_grant := invariant "queue tables agree" failed

source_retire_while_pending := $(SCHED)
edit_retire_while_pending := s/^              & !read_pending & (!response_valid/              \& (!response_valid/
expect_retire_while_pending := response out of request order

$(BUILD):
	mkdir -p $@

# an edit that matches nothing leaves the model unchanged, so the copy must differ
$(BUILD)/%.m: $(ORDER) $(SCHED) $(THIS) | $(BUILD)
	sed -e '$(edit_$*)' $(source_$*) > $@
	$(if $(edit_$*),! cmp -s $(source_$*) $@)

$(BUILD)/%.verifier: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $@ $(BUILD)/$*.c -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	@grep 'states,' $(BUILD)/$*.log | sed 's/^\s*/$*: /'
	touch $@

# the verifier exits with 1 on a found error and timeout with 124
$(BUILD)/%.caught: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -qF '$(or $(expect_$*),$(error no expected message for $*))' $(BUILD)/$*.log
	@echo '$*: caught, $(expect_$*)'
	touch $@

clean:
	rm -rf $(BUILD)
