# Simulation of the testbench on the RTL, every run of design.json

SIM_DIR := build/sim
SIM_SOURCES := $(KIT_MODELS) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)
SIM_SEED ?= 1
PERIOD_NS := $(call json_list,$(DESIGN_JSON),clocks 0 period_ns)

$(eval $(call content_stamp,$(SIM_DIR)/runs.txt,$(SIM_SOURCES) $(DESIGN_JSON) tools/tools.mk mk/kit.mk mk/sim.mk))
$(SIM_DIR)/runs.txt: $(SIM_DIR)/runs.txt.sum
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_SOURCES) > $(SIM_DIR)/files.f
	python3 -c 'import json; [print(args) for args in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' > $(SIM_DIR)/plusargs.txt
	@rm -f $@.new; failed=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/$$name.log; \
	  $(call SIM_RUN,$(BENCH_TOP),$(SIM_DIR)/files.f,$(SIM_SEED)) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict $$name $$(grep -h '^FIGURE' $$log | tr '\n' ' ')" | tee -a $@.new; \
	done < $(SIM_DIR)/plusargs.txt; \
	[ $$failed -eq 0 ] && mv $@.new $@

.PHONY: sim
sim: $(SIM_DIR)/runs.txt
