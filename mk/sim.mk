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

# Benches of the repairs
# Each run passes on the grade's copy of the sources and must fail on the RTL of the
# release before its repair: release 1.4's repairs on release 1.3's RTL, release 1.5's
# on release 1.4's and release 1.6's on release 1.5's. tests/cases/repairs/release_1_3.patch,
# release_1_4.patch and release_1_5.patch give that RTL back from the checkout's (written
# by git diff HEAD dc48168 -- rtl/, git diff HEAD 50638c3 -- rtl/ and
# git diff HEAD d65cb3f -- rtl/ at release 1.6's repair). A run is top:plusargs, with
# commas for spaces.
REPAIR_DIR := $(TOP)/repair_benches
REPAIR_RUNS_1_4 := mbist_flush_tb:+test=store mbist_flush_tb:+test=load \
  status_reset_tb:+test=sweep,+clk_ps=938.1 status_reset_tb:+test=sweep,+clk_ps=1071.8 \
  seg_fault_tb:+test=seg_store
REPAIR_RUNS_1_5 := $(foreach case,A B C,$(foreach clk_ps,938.1 1071.8,tap_aborted_tb:+test=$(case),+clk_ps=$(clk_ps)))
REPAIR_RUNS_1_6 := $(foreach case,D E F G,$(foreach clk_ps,938.1 1071.8,tap_aborted_tb:+test=$(case),+clk_ps=$(clk_ps)))
REPAIR_RUNS := $(REPAIR_RUNS_1_4) $(REPAIR_RUNS_1_5) $(REPAIR_RUNS_1_6)
REPAIR_BENCH_FILES := tb/mbist_flush_tb.sv tb/status_reset_tb.sv tb/seg_fault_tb.sv tb/tap_aborted_tb.sv

# $(call repair_runs,runs,RTL folder,log folder,verdict wanted): one line a run, and a
# status that says whether every run gave the verdict wanted
repair_runs = mkdir -p $(3); failed=0; \
  for entry in $(1); do \
    top=$${entry%%:*}; args=$$(echo $${entry\#*:} | tr ',' ' '); name=$$top.$$(echo $${entry\#*:} | tr -d '+' | tr ',=' '__'); \
    printf '%s\n' $(KIT_MODELS) $(addprefix $(2)/,$(RTL_FILES)) $(MACRO_MODELS) tb/$$top.sv > $(3)/$$name.f; \
    $(call SIM_RUN,$$top,$(3)/$$name.f,1) $$args +period_ns=$(GRADE_PERIOD_NS) > $(3)/$$name.log 2>&1 < /dev/null; status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3)/$$name.log)" = "BENCH PASS" ]; then verdict=pass; else verdict=fail; fi; \
    echo "$$verdict $$name"; [ $$verdict = $(4) ] || failed=1; \
  done; [ $$failed -eq 0 ]

.PHONY: repair-benches repair-benches-selftest
repair-benches: $(GRADE_SRC)/patched.txt $(REPAIR_BENCH_FILES)
	@$(call repair_runs,$(REPAIR_RUNS),$(GRADE_SRC),$(REPAIR_DIR)/repaired,pass)

# $(call repair_selftest,release,runs): the runs on that release's RTL, each to fail
define repair_selftest
@rm -rf $(REPAIR_DIR)/release_$(1) && mkdir -p $(REPAIR_DIR)/release_$(1)
cp -r rtl $(REPAIR_DIR)/release_$(1)/
patch -d $(REPAIR_DIR)/release_$(1) -p1 --no-backup-if-mismatch < tests/cases/repairs/release_$(1).patch
@$(call repair_runs,$(2),$(REPAIR_DIR)/release_$(1),$(REPAIR_DIR)/release_$(1)/logs,fail) \
  && echo "every run of the next release's repair benches fails on release $(subst _,.,$(1))'s RTL"
endef

repair-benches-selftest: $(REPAIR_BENCH_FILES) $(foreach release,1_3 1_4 1_5,tests/cases/repairs/release_$(release).patch)
	$(call repair_selftest,1_3,$(REPAIR_RUNS_1_4))
	$(call repair_selftest,1_4,$(REPAIR_RUNS_1_5))
	$(call repair_selftest,1_5,$(REPAIR_RUNS_1_6))
