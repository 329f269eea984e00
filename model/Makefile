# Murphi models: unit ordering (order.m) and bank pipeline (bank.m)

BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4
TIMEOUT := 300

# Constant overrides, one sed expression each
set = s/^  $(1) : [^;]*;/  $(1) : $(2);/;

# The order model runs in four configurations, because all features at once
# do not finish in the time limit.
order_order := $(call set,FAULTS,0)$(call set,MBISTS,0)
order_banks := $(call set,FAULTS,0)$(call set,MBISTS,0)$(call set,NBANK,2)$(call set,SLOTS,1)
order_faults := $(call set,LANES,1)$(call set,MBISTS,0)
order_mbist := $(call set,LANES,1)$(call set,FAULTS,1)
bank_bank :=

CHECKS := order_order order_banks order_faults order_mbist bank_bank

# Planted rule breaks, each of which must give an error
ORDER_PLANTS := plant_store_ahead plant_no_hazard plant_drain_input_buffers
BANK_PLANTS := plant_no_same_cycle_match plant_st_older_low plant_merge_into_write \
  plant_match_freed_entry
plant_store_ahead := $(order_order)$(call set,PLANT_STORE_AHEAD,true)
plant_no_hazard := $(order_order)$(call set,PLANT_NO_HAZARD,true)
plant_drain_input_buffers := $(order_mbist)$(call set,PLANT_DRAIN_INPUT_BUFFERS,true)
plant_no_same_cycle_match := $(call set,PLANT_NO_SAME_CYCLE_MATCH,true)
plant_st_older_low := $(call set,PLANT_ST_OLDER_LOW,true)
plant_merge_into_write := $(call set,PLANT_MERGE_INTO_WRITE,true)
plant_match_freed_entry := $(call set,PLANT_MATCH_FREED_ENTRY,true)

PLANTS := $(ORDER_PLANTS) $(BANK_PLANTS)

.PHONY: all plants $(CHECKS) $(PLANTS)

all: $(CHECKS)

plants: $(PLANTS)

# Build one variant: $(1) name, $(2) model file, $(3) sed script
define verifier
	@mkdir -p $(BUILD)
	sed -e '$(3)' $(2) > $(BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(if $(filter order.m,$(2)),stuck,off) \
	  $(BUILD)/$(1).m -o $(BUILD)/$(1).c
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# A check passes only when the verifier ends normally and reports no error.
$(CHECKS):
	$(call verifier,$@,$(word 1,$(subst _, ,$@)).m,$($@))
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$@.log); \
	if [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "PASS $@: $$states, $$((end - start)) s"; \
	else \
	  echo "FAIL $@: exit $$rc, see $(BUILD)/$@.log"; exit 1; \
	fi

# A plant passes only when the verifier reports an error, not on a crash or time-out.
$(PLANTS):
	$(call verifier,$@,$(if $(filter $@,$(ORDER_PLANTS)),order.m,bank.m),$($@))
	@timeout $(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; rc=$$?; \
	message=$$(grep -A2 'error trace for' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$rc -eq 1 ] && grep -q 'error(s) found' $(BUILD)/$@.log; then \
	  echo "FOUND $@: $$message"; \
	else \
	  echo "MISSED $@: exit $$rc, see $(BUILD)/$@.log"; exit 1; \
	fi
