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

# Benches of the repairs in release 1.4
# Each run passes on the grade's copy of the sources and must fail on release 1.3's
# RTL, which tests/cases/repairs/release_1_3.patch gives back from the checkout's
# (written by git diff HEAD dc48168 -- rtl/ at the repairs' commit). A run is
# top:plusargs, with commas for spaces.
REPAIR_DIR := $(TOP)/repair_benches
REPAIR_RUNS := mbist_flush_tb:+test=store mbist_flush_tb:+test=load \
  status_reset_tb:+test=sweep,+clk_ps=938.1 status_reset_tb:+test=sweep,+clk_ps=1071.8 \
  seg_fault_tb:+test=seg_store
REPAIR_BENCH_FILES := tb/mbist_flush_tb.sv tb/status_reset_tb.sv tb/seg_fault_tb.sv

# $(call repair_runs,RTL folder,log folder,verdict wanted): one line a run, and a
# status that says whether every run gave the verdict wanted
repair_runs = mkdir -p $(2); failed=0; \
  for entry in $(REPAIR_RUNS); do \
    top=$${entry%%:*}; args=$$(echo $${entry\#*:} | tr ',' ' '); name=$$top.$$(echo $${entry\#*:} | tr -d '+' | tr ',=' '__'); \
    printf '%s\n' $(KIT_MODELS) $(addprefix $(1)/,$(RTL_FILES)) $(MACRO_MODELS) tb/$$top.sv > $(2)/$$name.f; \
    $(call SIM_RUN,$$top,$(2)/$$name.f,1) $$args +period_ns=$(GRADE_PERIOD_NS) > $(2)/$$name.log 2>&1 < /dev/null; status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/$$name.log)" = "BENCH PASS" ]; then verdict=pass; else verdict=fail; fi; \
    echo "$$verdict $$name"; [ $$verdict = $(3) ] || failed=1; \
  done; [ $$failed -eq 0 ]

.PHONY: repair-benches repair-benches-selftest
repair-benches: $(GRADE_SRC)/patched.txt $(REPAIR_BENCH_FILES)
	@$(call repair_runs,$(GRADE_SRC),$(REPAIR_DIR)/repaired,pass)

repair-benches-selftest: $(REPAIR_BENCH_FILES) tests/cases/repairs/release_1_3.patch
	@rm -rf $(REPAIR_DIR)/release_1_3 && mkdir -p $(REPAIR_DIR)/release_1_3
	cp -r rtl $(REPAIR_DIR)/release_1_3/
	patch -d $(REPAIR_DIR)/release_1_3 -p1 --no-backup-if-mismatch < tests/cases/repairs/release_1_3.patch
	@$(call repair_runs,$(REPAIR_DIR)/release_1_3,$(REPAIR_DIR)/release_1_3/logs,fail) \
	  && echo "every repair bench run fails on release 1.3's RTL"
