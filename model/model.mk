# Murphi protocol models, checked with rumur (Debian package rumur), outside CI

MODEL_GOAL := $(.DEFAULT_GOAL)
MODEL_OUT := build/model
MODEL_NAMES := replay pipeline
MODEL_TIME := 300
MODEL_RUMUR := rumur --threads 4 --pack-state off
MODEL_CC := cc -O2 -mcx16 -pthread

.PHONY: model model-variants

# model: build, then run to the end with no error
define model_check
$(MODEL_OUT)/$(1).c: model/$(1).m
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	$(MODEL_RUMUR) --output $$@ $$<

$(MODEL_OUT)/$(1): $(MODEL_OUT)/$(1).c
	$(MODEL_CC) -o $$@ $$<

.PHONY: model-$(1)
model: model-$(1)
model-$(1): $(MODEL_OUT)/$(1)
	timeout $(MODEL_TIME) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || { tail -n 40 $(MODEL_OUT)/$(1).log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$(1).log
	@grep -A2 'State Space Explored' $(MODEL_OUT)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*/$(1): /'
endef

# model, rule left out (WITHOUT), error that the run must report
define model_variant
$(MODEL_OUT)/$(1)-$(2).m: model/$(1).m
	@mkdir -p $(MODEL_OUT)
	sed 's/^  WITHOUT: 0;/  WITHOUT: $(2);/' $$< > $$@.tmp
	grep -q '^  WITHOUT: $(2);' $$@.tmp
	mv $$@.tmp $$@

$(MODEL_OUT)/$(1)-$(2).c: $(MODEL_OUT)/$(1)-$(2).m
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	$(MODEL_RUMUR) --output $$@ $$<

$(MODEL_OUT)/$(1)-$(2): $(MODEL_OUT)/$(1)-$(2).c
	$(MODEL_CC) -o $$@ $$<

.PHONY: model-$(1)-$(2)
model-variants: model-$(1)-$(2)
model-$(1)-$(2): $(MODEL_OUT)/$(1)-$(2)
	timeout $(MODEL_TIME) $(MODEL_OUT)/$(1)-$(2) > $(MODEL_OUT)/$(1)-$(2).log 2>&1; test $$$$? -eq 1
	grep -q '$(3)' $(MODEL_OUT)/$(1)-$(2).log
	@echo "$(1) without rule $(2): $(3)"
endef

$(foreach name,$(MODEL_NAMES),$(eval $(call model_check,$(name))))

$(eval $(call model_variant,replay,1,enqueue meets a live ring entry))
$(eval $(call model_variant,replay,2,cell dropped during its transmission))
$(eval $(call model_variant,replay,3,replay outside the unacknowledged TLPs))
$(eval $(call model_variant,replay,4,DLLP names neither an unacknowledged TLP))
$(eval $(call model_variant,replay,5,traffic drains once the link stops losing messages))
$(eval $(call model_variant,pipeline,1,write finds no free cell outside the read bank))
$(eval $(call model_variant,pipeline,2,read of undefined value in now.cells))
$(eval $(call model_variant,pipeline,3,TLP accepted before a port reset is sent after it))

# an included fragment must not change the default goal
.DEFAULT_GOAL := $(MODEL_GOAL)
