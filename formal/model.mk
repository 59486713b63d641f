MODEL_DIR := build/formal
MODEL_THREADS ?= 4
RUMUR_FLAGS := --deadlock-detection off --threads $(MODEL_THREADS)

.PHONY: model model-alloc model-completion model-record model-faults

model: model-alloc model-completion model-record model-faults

$(MODEL_DIR)/%: formal/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@.c $<
	gcc -O2 -mcx16 -o $@ $@.c -lpthread

model-alloc: $(MODEL_DIR)/alloc
	$< | tee $(MODEL_DIR)/alloc.log | tail -3
	grep -q "No error found" $(MODEL_DIR)/alloc.log

model-completion: $(MODEL_DIR)/completion
	$< | tee $(MODEL_DIR)/completion.log | tail -3
	grep -q "No error found" $(MODEL_DIR)/completion.log

model-record: $(MODEL_DIR)/record
	$< | tee $(MODEL_DIR)/record.log | tail -3
	grep -q "No error found" $(MODEL_DIR)/record.log

# each seeded fault must be found
model-faults:
	mkdir -p $(MODEL_DIR)/faults
	sed 's/one_beat_stall := sop & length = 1;/one_beat_stall := false;/' formal/alloc.m > $(MODEL_DIR)/faults/no_stall.m
	sed 's/elsif pending_valid & pending_queue = read_queue then/elsif false then/' formal/alloc.m > $(MODEL_DIR)/faults/no_bypass.m
	sed 's/ranges\[s\]\[i\].first <= r.last\[s\] & //' formal/completion.m > $(MODEL_DIR)/faults/wide_error.m
	sed 's/ & (!records\[0\].has\[PAYLOAD\] | acked\[PAYLOAD\] > records\[0\].last\[PAYLOAD\])//' formal/completion.m > $(MODEL_DIR)/faults/early_release.m
	sed 's/!(next & later)/true/' formal/record.m > $(MODEL_DIR)/faults/no_lookahead.m
	sed 's/(wait_two & room\[HEADER\]\[0\] & room\[HEADER\]\[1\])/wait_two/' formal/record.m > $(MODEL_DIR)/faults/two_without_room.m
	sed 's/return wait_three | (wait_two & room\[HEADER\]\[0\] & room\[HEADER\]\[1\]);/return none_in_hand;/' formal/record.m > $(MODEL_DIR)/faults/until_in_hand.m
	for fault in no_stall no_bypass wide_error early_release no_lookahead two_without_room until_in_hand; do \
	  if cmp -s $(MODEL_DIR)/faults/$$fault.m formal/alloc.m || cmp -s $(MODEL_DIR)/faults/$$fault.m formal/completion.m || \
	     cmp -s $(MODEL_DIR)/faults/$$fault.m formal/record.m; then echo "seeded fault $$fault: the edit did not apply"; exit 1; fi; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/faults/$$fault.c $(MODEL_DIR)/faults/$$fault.m && \
	  gcc -O2 -mcx16 -o $(MODEL_DIR)/faults/$$fault $(MODEL_DIR)/faults/$$fault.c -lpthread && \
	  $(MODEL_DIR)/faults/$$fault > $(MODEL_DIR)/faults/$$fault.log 2>&1 ; \
	  if grep -q "No error found" $(MODEL_DIR)/faults/$$fault.log; then echo "seeded fault $$fault not found"; exit 1; fi; \
	  grep -m1 -E "failed|deadlock|liveness" $(MODEL_DIR)/faults/$$fault.log | sed "s/^/$$fault: /"; \
	done
