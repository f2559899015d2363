BUILD ?= ../build/model
THREADS ?= 2
MODELS := bridge pn_pipeline

.PHONY: all clean
all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# a verifier that finds an error exits non-zero, so make stops there
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.running 2>&1 || { tail -n 60 $@.running; exit 1; }
	mv $@.running $@
	grep -E 'No error found|states,' $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
