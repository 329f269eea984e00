# Functional ECO 1: PARITY_ADDR keeps the first parity error
#
# The released top (build/vlsu) stays as make builds it. The ECO's RTL and bench are
# the release's with the patches of eco/eco1 applied to a copy, and its layout is the
# released top's final database with the changed registers' cones swapped in. ECO 1
# belongs to the 933 MHz grade. The 1066 MHz grade builds its RTL into a new layout.

ECO1 := build/vlsu_eco1
ECO1_SIGNOFF := signoff/vlsu_eco1.toml

ifeq ($(GRADE),933)
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_JSON := $(ECO1_SRC)/design.json

# Patched copy of the sources
# patched.txt holds the checksums of the copy and rtl.txt those of its RTL, so that
# later steps follow their content, and a change to the bench alone leaves the
# synthesis as it is.
$(eval $(call content_stamp,$(ECO1_SRC)/patched.txt,$(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) \
  $(wildcard tb/*.sv tb/*/*) $(ECO1_PATCHES) $(DESIGN_JSON) mk/eco.mk))
$(ECO1_SRC)/patched.txt: $(ECO1_SRC)/patched.txt.sum
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	@mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + path for path in design["files"]]; \
	  design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	  [macro.update(model=prefix + macro["model"]) for macro in design["macros"] if "model" in macro]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $(ECO1_SRC)/ $(ECO1_JSON)
	cd $(ECO1_SRC) && find rtl -type f | sort | xargs md5sum > rtl.txt
	cd $(ECO1_SRC) && find rtl tb -type f | sort | xargs md5sum > patched.txt.new && mv patched.txt.new patched.txt

$(ECO1_SRC)/rtl.txt: $(ECO1_SRC)/patched.txt

ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched.txt

# Unit bench of the parity log
# The register file alone, with an error on every edge until the count saturates:
# 2^32 cycles, about six minutes, which the top's bench cannot reach.
ECO1_UNIT := $(ECO1)/unit_bench
ECO1_UNIT_FILES := rtl/vlsu_pkg.sv rtl/vlsu_csr.sv tb/vlsu_csr_tb.sv

# $(call eco1_unit_run,copy folder,log)
eco1_unit_run = printf '$(1)/%s\n' $(ECO1_UNIT_FILES) > $(2).f; \
  $(call SIM_RUN,vlsu_csr_tb,$(2).f,1) > $(2) 2>&1 < /dev/null; status=$$?; \
  tail -n 2 $(2); [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ]

$(eval $(call content_stamp,$(ECO1_UNIT)/pass.log,$(ECO1_SRC)/patched.txt tools/tools.mk mk/eco.mk))
$(ECO1_UNIT)/pass.log: $(ECO1_UNIT)/pass.log.sum
	@mkdir -p $(ECO1_UNIT)
	@echo "unit bench of the parity log, log in $(ECO1_UNIT)/run.log"
	@$(call eco1_unit_run,$(ECO1_SRC),$(ECO1_UNIT)/run.log) && cp $(ECO1_UNIT)/run.log $@

.PHONY: eco1-unit-bench eco1-bench-selftest
eco1-unit-bench: $(ECO1_UNIT)/pass.log

# The ECO's tests on the released RTL: the bench patch alone, on which the top's
# parity run and the unit bench must both fail
ECO1_UNPATCHED := $(ECO1)/unpatched
eco1-bench-selftest:
	@rm -rf $(ECO1_UNPATCHED) && mkdir -p $(ECO1_UNPATCHED)
	cp -r rtl tb $(ECO1_UNPATCHED)/
	patch -d $(ECO1_UNPATCHED) -p1 --no-backup-if-mismatch < eco/eco1/bench.patch
	printf '%s\n' $(KIT_MODELS) $(addprefix $(ECO1_UNPATCHED)/,$(RTL_FILES)) $(MACRO_MODELS) \
	  $(addprefix $(ECO1_UNPATCHED)/,$(BENCH_FILES)) > $(ECO1_UNPATCHED)/top.f
	@echo "top bench, parity run, on the released RTL"
	@if $(call SIM_RUN,$(BENCH_TOP),$(ECO1_UNPATCHED)/top.f,1) +test=parity +period_ns=$(PERIOD_NS) \
	  > $(ECO1_UNPATCHED)/parity.log 2>&1 < /dev/null && [ "$$(tail -n 1 $(ECO1_UNPATCHED)/parity.log)" = "BENCH PASS" ]; \
	  then echo "FAIL: the parity run passes on the released RTL"; exit 1; fi
	@grep -c "PARITY_ADDR" $(ECO1_UNPATCHED)/parity.log | sed 's/^/lines on PARITY_ADDR: /'
	@echo "unit bench on the released RTL"
	@if $(call eco1_unit_run,$(ECO1_UNPATCHED),$(ECO1_UNPATCHED)/unit.log); \
	  then echo "FAIL: the unit bench passes on the released RTL"; exit 1; fi
	@echo "PASS: both benches fail on the released RTL"

# Synthesis of the patched RTL, with the same script, settings and bank view as the
# released top
ECO1_NETLIST := $(ECO1)/synth/vlsu.v
$(eval $(call content_stamp,$(ECO1_NETLIST),$(SYNTH_COMMON) $(ECO1_SRC)/rtl.txt $(call level_constraints,vlsu) \
  $(BANK_VIEW_SLOW)))
$(ECO1_NETLIST): $(ECO1_NETLIST).sum
	@mkdir -p $(ECO1)/synth $(ECO1)/logs
	@echo "synthesis of the patched top, log in $(ECO1)/logs/synth.log"
	@TOP=vlsu NETLIST=$@ REPORT_DIR=$(ECO1)/synth SOURCES="$(ECO1_RTL_FILES)" BLACKBOXES="vlsu_bank" \
	  LIBS="$(TOP_SYNTH_LIBS)" SDC=$(FLOW_SDC_vlsu) RESETS="rst_n trst_n" THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(ECO1)/logs/synth.log 2>&1 || { tail -40 $(ECO1)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO1)/logs/synth.log || true

# Cones of the changed registers
ECO1_CONE := $(ECO1)/cone.tcl
ECO1_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(BANK)/abstract/vlsu_bank.lef
$(ECO1_CONE): $(ECO1_NETLIST) eco/eco1/registers.txt scripts/eco_cone.py $(BANK)/abstract/vlsu_bank.lef
	python3 scripts/eco_cone.py --netlist $(ECO1_NETLIST) --top vlsu --lef $(ECO1_LEFS) \
	  --registers eco/eco1/registers.txt --prefix eco1_ --output $@

# Stages of the ECO's layout
# $(call eco_stage,stage script,outputs,inputs,settings)
define eco_stage
$$(eval $$(call content_stamp,$(ECO1)/$(firstword $(2)),flow/$(1).tcl flow/setup.tcl $(PNR_HOOK) \
  $(wildcard flow/vlsu/*.tcl) $(FLOW_SOURCES_$(1)) $(call level_constraints,vlsu) $(3)))
$(addprefix $(ECO1)/,$(2)) &: $(ECO1)/$(firstword $(2)).sum
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@echo "$(1) of the ECO, log in $(ECO1)/logs/$(1).log"
	@LEVEL=vlsu BUILD_DIR=$(ECO1) NETLIST=$(ECO1_NETLIST) SDC=$(FLOW_SDC_vlsu) VIEW_SDC=$(VIEW_SDC_vlsu) \
	  FLOW_HOOK=$(PNR_HOOK) THREADS=$(THREADS) $(4) \
	  $(PNR_RUN) flow/$(1).tcl > $(ECO1)/logs/$(1).log 2>&1 || { tail -40 $(ECO1)/logs/$(1).log; exit 1; }
endef

# The cones are swapped in and routed; the timing repair and the finishing stage are
# the release's own scripts, run on the ECO's folder.
$(eval $(call eco_stage,functional_eco,5_route.odb,$(TOP)/6_final.odb $(ECO1_CONE),\
  START_ODB=$(TOP)/6_final.odb ECO_CONE=$(ECO1_CONE)))
$(eval $(call eco_stage,eco,5_route_eco.odb,$(ECO1)/5_route.odb))
$(eval $(call eco_stage,finish,6_final.odb 6_final.def 6_final.gds 6_final.spef,$(ECO1)/5_route_eco.odb \
  $(BANK)/6_final.gds,ROUTE_RESULT=5_route_eco))
$(eval $(call eco_stage,netlist,6_final.v,$(ECO1)/6_final.odb))
ECO1_VIEWS := abstract/vlsu.lef abstract/vlsu_slow.lib abstract/vlsu_typical.lib abstract/vlsu_fast.lib
$(eval $(call eco_stage,abstract,$(ECO1_VIEWS),$(ECO1)/6_final.odb $(VIEW_SDC_vlsu)))

# The chains and the released layout's hold records carry over, since the ECO
# touches no register
$(ECO1)/reports/scan_chains.rpt: $(TOP)/reports/scan_chains.rpt $(ECO1)/6_final.odb
	@mkdir -p $(dir $@)
	cp $< $@
	for stage in cts route eco; do cp $(TOP)/reports/hold_cells_$$stage.tsv $(ECO1)/reports/release_hold_cells_$$stage.tsv; done

.PHONY: eco1 eco1-route
eco1-route: $(ECO1)/5_route.odb
eco1: $(ECO1)/6_final.def $(ECO1)/6_final.gds $(ECO1)/6_final.v $(ECO1)/reports/scan_chains.rpt

endif

# The top that ships
# The project's checks and the hand-off run on it: in the 933 MHz grade release 1.1 is
# the ECO's layout, and SHIP=build/vlsu takes them back to release 1.0. The 1066 MHz grade
# ships its own top.
ifeq ($(GRADE),933)
SHIP ?= $(ECO1)
else
SHIP := $(TOP)
endif
ifeq ($(SHIP),$(TOP))
SHIP_HOLD_RECORDS := $(addprefix $(TOP)/reports/hold_cells_,cts.tsv route.tsv eco.tsv)
SHIP_SIGNOFF := build/signoff/$(TOP_LEVEL)
SHIP_CONFIG = $(SIGNOFF_TOP)
SHIP_CHECKS := $(if $(GRADE_SUFFIX),top-pins top-pins-selftest)
else
SHIP_HOLD_RECORDS := $(addprefix $(ECO1)/reports/release_hold_cells_,cts.tsv route.tsv eco.tsv) \
  $(ECO1)/reports/hold_cells_eco.tsv
SHIP_SIGNOFF := build/signoff/vlsu_eco1
SHIP_CONFIG := $(ECO1_SIGNOFF)
SHIP_CHECKS := eco1-unit-bench
endif
