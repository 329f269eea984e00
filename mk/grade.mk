# Speed grades
#
# Each make run builds one speed grade: the 933 MHz grade unless GRADE=1066 names the
# 1066 MHz grade. A grade's levels are its sign-off levels, each with its own
# build folder, settings folder (flow/LEVEL), constraints and sign-off configuration. The
# 933 MHz grade's levels carry their design's name. The grades share the flow's scripts.

GRADE ?= 933
GRADES := 933 1066
ifeq ($(GRADE),933)
GRADE_SUFFIX :=
else ifeq ($(GRADE),1066)
GRADE_SUFFIX := _1066
else
$(error GRADE is one of $(GRADES), not $(GRADE))
endif

BANK_LEVEL := vlsu_bank$(GRADE_SUFFIX)
TOP_LEVEL := vlsu$(GRADE_SUFFIX)
BANK := build/$(BANK_LEVEL)
TOP := build/$(TOP_LEVEL)
DESIGN_$(BANK_LEVEL) := vlsu_bank
DESIGN_$(TOP_LEVEL) := vlsu

# Settings of a level: the 933 MHz grade's of its design, then its own
level_settings = $(sort $(wildcard flow/$(DESIGN_$(1))/*.tcl flow/$(1)/*.tcl))
level_config = flow/$(DESIGN_$(1))/config.tcl $(filter-out flow/$(DESIGN_$(1))/config.tcl,flow/$(1)/config.tcl)
# $(call settings_options,level,option): the option before each of the level's settings files
settings_options = $(foreach file,$(call level_config,$(1)),$(2) $(file))

# Constraints of a level: the layout's and the views' files, the grade's periods and
# budgets, and the design's common file
FLOW_SDC_$(BANK_LEVEL) := constraints/$(BANK_LEVEL).sdc
FLOW_SDC_$(TOP_LEVEL) := constraints/$(TOP_LEVEL).sdc
VIEW_SDC_$(BANK_LEVEL) := constraints/$(BANK_LEVEL)_views.sdc
VIEW_SDC_$(TOP_LEVEL) := constraints/$(TOP_LEVEL)_views.sdc
level_constraints = $(FLOW_SDC_$(1)) constraints/$(1)_grade.sdc constraints/$(DESIGN_$(1))_common.sdc
# A level may give synthesis constraints of its own (constraints/LEVEL_synth.sdc).
synth_sdc = $(or $(wildcard constraints/$(1)_synth.sdc),$(FLOW_SDC_$(1)))
synth_constraints = $(call level_constraints,$(1)) $(filter-out $(FLOW_SDC_$(1)),$(call synth_sdc,$(1)))

# Sources
# Both grades build release 1.1's RTL and bench, which are the checkout's with ECO 1's
# patches, from a copy in the top's build folder, with the grade's period in the copy's
# design descriptions.
GRADE_SRC := build/$(TOP_LEVEL)/src
GRADE_PERIOD_NS := $(if $(GRADE_SUFFIX),0.9381,1.0718)
GRADE_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
GRADE_DESIGN_JSON := $(GRADE_SRC)/design.json
GRADE_BANK_JSON := $(GRADE_SRC)/designs/vlsu_bank.json
GRADE_RTL_FILES := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_BANK_RTL_FILES := $(addprefix $(GRADE_SRC)/,$(BANK_RTL_FILES))
GRADE_RTL_STAMP = $(GRADE_SRC)/rtl.txt

# patched.txt holds the checksums of the whole copy, rtl.txt those of its RTL and
# bank_rtl.txt those of the bank's, so that a change to the bench leaves the synthesis
# as it is, and a change to the top's RTL leaves the bank's.
$(eval $(call content_stamp,$(GRADE_SRC)/patched.txt,$(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) \
  $(wildcard tb/*.sv tb/*/*) $(GRADE_PATCHES) $(DESIGN_JSON) $(BANK_JSON) mk/grade.mk))
$(GRADE_SRC)/patched.txt: $(GRADE_SRC)/patched.txt.sum
	@rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/designs
	@mkdir -p $(GRADE_SRC)/designs
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	for entry in $(DESIGN_JSON):$(GRADE_DESIGN_JSON):$(TOP_LEVEL) $(BANK_JSON):$(GRADE_BANK_JSON):$(BANK_LEVEL); do \
	  IFS=: read -r original copy level <<< "$$entry"; \
	  python3 -c 'import json, sys; original, prefix, period, copy, level = sys.argv[1:]; design = json.load(open(original)); \
	    design["files"] = [prefix + path for path in design["files"]]; \
	    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	    [macro.update(model=prefix + macro["model"]) for macro in design.get("macros", []) if "model" in macro]; \
	    [clock.update(period_ns=float(period), target_ns=float(period)) for clock in design["clocks"] if clock["port"] == "clk"]; \
	    design["flow"] = {"config": f"flow/{level}/config.tcl", "sdc": [f"constraints/{level}.sdc"]}; \
	    json.dump(design, open(copy, "w"), indent=2)' $$original $(GRADE_SRC)/ $(GRADE_PERIOD_NS) $$copy $$level || exit 1; \
	done
	cd $(GRADE_SRC) && find rtl -type f | sort | xargs md5sum > rtl.txt
	cd $(GRADE_SRC) && md5sum $(BANK_RTL_FILES) > bank_rtl.txt
	cd $(GRADE_SRC) && find rtl tb designs design.json -type f | sort | xargs md5sum > patched.txt.new && mv patched.txt.new patched.txt

$(GRADE_SRC)/rtl.txt $(GRADE_SRC)/bank_rtl.txt: $(GRADE_SRC)/patched.txt

.PHONY: grade-src
grade-src: $(GRADE_SRC)/patched.txt

# The top that ships, on which the project's checks and the hand-off run. The parity
# log's unit bench runs with the 933 MHz grade's checks, since both grades build the
# same RTL, and the 1066 MHz grade's top is held to the 933 MHz grade's pins.
SHIP := $(TOP)
SHIP_HOLD_RECORDS := $(addprefix $(TOP)/reports/hold_cells_,cts.tsv route.tsv eco.tsv)
SHIP_SIGNOFF := build/signoff/$(TOP_LEVEL)
SHIP_CONFIG = $(SIGNOFF_TOP)
SHIP_CHECKS := $(if $(GRADE_SUFFIX),top-pins top-pins-selftest,parity-unit-bench)
