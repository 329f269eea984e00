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

# Unit bench of the parity log
# The register file alone, with an error on every edge until the count saturates:
# 2^32 cycles, about six minutes, which the top's bench cannot reach. ECO 1's bench
# patch brings it, so it runs in the grade's copy of the sources.
PARITY_UNIT := $(TOP)/parity_unit
PARITY_UNIT_FILES := rtl/vlsu_pkg.sv rtl/vlsu_csr.sv tb/vlsu_csr_tb.sv

$(eval $(call content_stamp,$(PARITY_UNIT)/pass.log,$(GRADE_SRC)/patched.txt tools/tools.mk mk/sim.mk))
$(PARITY_UNIT)/pass.log: $(PARITY_UNIT)/pass.log.sum
	@mkdir -p $(PARITY_UNIT)
	printf '$(GRADE_SRC)/%s\n' $(PARITY_UNIT_FILES) > $(PARITY_UNIT)/files.f
	@echo "unit bench of the parity log, log in $(PARITY_UNIT)/run.log"
	@$(call SIM_RUN,vlsu_csr_tb,$(PARITY_UNIT)/files.f,1) > $(PARITY_UNIT)/run.log 2>&1 < /dev/null; status=$$?; \
	  tail -n 2 $(PARITY_UNIT)/run.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(PARITY_UNIT)/run.log)" = "BENCH PASS" ] && cp $(PARITY_UNIT)/run.log $@

.PHONY: parity-unit-bench
parity-unit-bench: $(PARITY_UNIT)/pass.log
