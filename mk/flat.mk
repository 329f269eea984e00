# Flat timing of the whole block, each bank expanded from its own netlist and parasitics

FLAT := build/flat$(GRADE_SUFFIX)
FLAT_MODES := func mbist tap shift capture
FLAT_CORNERS := slow fast
FLAT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF)
FLAT_LIBS_slow := $(SLOW_LIBS)
FLAT_LIBS_fast := $(FAST_LIBS)
# The kit has one set of extraction rules, so each level's final SPEF serves both corners.
FLAT_INPUTS := $(SHIP)/6_final.v $(BANK)/6_final.v $(SHIP)/6_final.spef $(BANK)/6_final.spef
FLAT_SOURCES := flow/flat_timing.tcl constraints/vlsu_common.sdc constraints/$(TOP_LEVEL)_grade.sdc
FLAT_TIMEOUT := 1800

# The top's sign-off output, whose figures the summary lists beside the flat ones
FLAT_SIGNOFF ?= $(SHIP_SIGNOFF)

# $(call flat_session,mode,corner,report folder,extra settings)
flat_session = mkdir -p $(3) && env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SDC=constraints/$(TOP_LEVEL)_$(1).sdc \
  FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  TOP_NETLIST=$(SHIP)/6_final.v BANK_NETLIST=$(BANK)/6_final.v \
  TOP_SPEF=$(SHIP)/6_final.spef BANK_SPEF=$(BANK)/6_final.spef THREADS=$(THREADS) $(4) \
  timeout $(FLAT_TIMEOUT) $(PNR_RUN) flow/flat_timing.tcl > $(3)/flat.log 2>&1

define flat_run
$(FLAT)/$(1)_$(2)/summary.tsv: $(FLAT_SOURCES) constraints/$(TOP_LEVEL)_$(1).sdc $(FLAT_INPUTS)
	@echo "flat timing of $(1) at $(2), log in $(FLAT)/$(1)_$(2)/flat.log"
	@rm -f $$@ $(FLAT)/summary.rpt
	@$$(call flat_session,$(1),$(2),$(FLAT)/$(1)_$(2)) || { tail -5 $(FLAT)/$(1)_$(2)/flat.log; exit 1; }
	@tail -1 $(FLAT)/$(1)_$(2)/flat.log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)))

.PHONY: flat-timing
flat-timing: $(addsuffix /summary.tsv,$(FLAT_RUNS)) scripts/flat_timing_summary.py
	python3 scripts/flat_timing_summary.py --signoff $(FLAT_SIGNOFF) --layout $(SHIP)/6_final.def \
	  --output $(FLAT)/summary.rpt $(FLAT_RUNS)

# Each check must fail on a bad input. One bank's parasitics left out must stop the
# run as one that cannot time the block. Constraints without the east outputs'
# delays, and a clk period cut by 15%, must finish and then fail on unconstrained
# endpoints and on setup. A path report cut short must fail as unreadable.
FLAT_SELFTEST := $(FLAT)/selftest
.PHONY: flat-timing-selftest
flat-timing-selftest: $(FLAT_SOURCES) constraints/$(TOP_LEVEL)_func.sdc $(FLAT_INPUTS) scripts/flat_timing_summary.py
	@rm -rf $(FLAT_SELFTEST)
	@echo "flat timing without the parasitics of u_bank3"
	@status=0; $(call flat_session,func,slow,$(FLAT_SELFTEST)/no_bank_spef,FLAT_LEAVE_OUT=u_bank3) || status=$$?; \
	  test $$status -eq 2 || { echo "expected exit status 2, got $$status"; exit 1; }
	grep "FLAT CANNOT RUN: .* have no parasitics, first u_bank3/" $(FLAT_SELFTEST)/no_bank_spef/flat.log
	@echo "flat timing without output delays on the east edge"
	@sed '/ \$$east_out$$/d' constraints/vlsu_common.sdc > $(FLAT_SELFTEST)/open_outputs_common.sdc
	@printf 'set mode func\nsource constraints/$(TOP_LEVEL)_grade.sdc\nsource $(FLAT_SELFTEST)/open_outputs_common.sdc\n' \
	  > $(FLAT_SELFTEST)/open_outputs.sdc
	@$(call flat_session,func,slow,$(FLAT_SELFTEST)/open_outputs,FLAT_SDC=$(FLAT_SELFTEST)/open_outputs.sdc) \
	  || { echo "the run without output delays did not finish"; exit 1; }
	@if python3 scripts/flat_timing_summary.py $(FLAT_SELFTEST)/open_outputs > $(FLAT_SELFTEST)/open_outputs.rpt; then \
	  echo "the summary passed unconstrained outputs"; exit 1; fi
	grep -m 2 "^FAIL func at slow: unconstrained endpoint \(ld_rsp\|cpl\)_" $(FLAT_SELFTEST)/open_outputs.rpt
	@echo "flat timing with clk at 85% of its period"
	@$(call flat_session,func,slow,$(FLAT_SELFTEST)/tight_clock,FLAT_PERIOD_SCALE=0.85) \
	  || { echo "the tight-clock run did not finish"; exit 1; }
	@if python3 scripts/flat_timing_summary.py $(FLAT_SELFTEST)/tight_clock > $(FLAT_SELFTEST)/tight_clock.rpt; then \
	  echo "the summary passed a tight clock"; exit 1; fi
	grep "^FAIL func at slow: setup slack -" $(FLAT_SELFTEST)/tight_clock.rpt
	@echo "summary of a path report cut short"
	@cp -r $(FLAT_SELFTEST)/tight_clock $(FLAT_SELFTEST)/cut_report
	@grep -v "slack (" $(FLAT_SELFTEST)/tight_clock/setup.rpt > $(FLAT_SELFTEST)/cut_report/setup.rpt
	@if python3 scripts/flat_timing_summary.py $(FLAT_SELFTEST)/cut_report > $(FLAT_SELFTEST)/cut_report.rpt; then \
	  echo "the summary passed an unreadable report"; exit 1; fi
	grep "^FAIL cannot run: .*setup.rpt holds no path" $(FLAT_SELFTEST)/cut_report.rpt
	@echo "flat timing self-test: every bad input failed as expected"
